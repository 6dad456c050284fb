# ============================================================================
# amq_port.mk  Port partition synthesis and layout stages
# ============================================================================

amq_port_RTL    ?= rtl/amq_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv))
amq_port_SDC    := constraints/amq_port.func.sdc
amq_port_ENV    := SDC_FILE=$(amq_port_SDC)
amq_port_FILES  := flow/amq_port/settings.tcl $(amq_port_SDC)

# Stages in order
amq_port_STAGES ?= floorplan pdn scan_swap global_place scan_stitch place

# The scan stages call the scan scripts, which are stage inputs too. The
# floorplan sizes the core for the scan flops that the swap puts in.
amq_port_floorplan_FILES   := flow/common/scan_swap.tcl
amq_port_scan_swap_FILES   := flow/common/scan_swap.tcl
amq_port_scan_stitch_FILES := flow/common/scan_stitch.tcl flow/common/scan_swap.tcl

$(eval $(call synth_rules,amq_port,$(amq_port_RTL),$(amq_port_SDC),))
$(eval $(call stage_chain,amq_port,$(BUILD)/amq_port/synth.v,$(amq_port_STAGES)))

amq_port_LAST := $(BUILD)/amq_port/$(lastword $(amq_port_STAGES))

.PHONY: amq_port amq_port-picture amq_port-early
amq_port: $(amq_port_LAST).odb

# Picture of the last stage
amq_port-picture: $(amq_port_LAST).png

$(amq_port_LAST).png: $(amq_port_LAST).odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(amq_port_LAST).def IMAGE_FILE=$@ \
	  openroad -no_splash -exit flow/common/picture.tcl > $(BUILD)/amq_port/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/amq_port/logs/picture.log; exit 1; }

# Constraints and taps of the last stage, before routing
amq_port-early: $(amq_port_LAST).odb
	signoff run signoff/amq_port.toml --early $(amq_port_LAST).def
