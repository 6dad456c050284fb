# ============================================================================
# amq_port.mk  Port partition synthesis and layout stages
# ============================================================================

amq_port_RTL    ?= rtl/amq_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv))
amq_port_SDC    := constraints/amq_port.func.sdc
amq_port_SHIFT  := constraints/amq_port.shift.sdc
amq_port_ENV    := SDC_FILE=$(amq_port_SDC) SHIFT_SDC_FILE=$(amq_port_SHIFT)
amq_port_FILES  := flow/amq_port/settings.tcl $(amq_port_SDC) $(amq_port_SHIFT)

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

# ----------------------------------------------------------------------------
# Clock tree to final layout
# ----------------------------------------------------------------------------

# These stages go on from the placement, which continuous integration stops
# at. The ECO stage works on the routed database ahead of the final one.
amq_port_LATE_STAGES ?= cts route eco finish
amq_port_finish_DB   := final
amq_port_FINAL       := $(BUILD)/amq_port/final

$(eval $(call stage_chain,amq_port,$(amq_port_LAST).odb,$(amq_port_LATE_STAGES)))

$(amq_port_FINAL).v: $(amq_port_FINAL).odb
	@test -s $@ || { echo "amq_port finish wrote no netlist"; exit 1; }

# GDS from the kit's cell layouts
$(amq_port_FINAL).gds: $(amq_port_FINAL).odb flow/common/gds_merge.py
	@echo "amq_port: gds"
	@QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(amq_port_FINAL).def -rd gds_file=$@ \
	  -r flow/common/gds_merge.py > $(BUILD)/amq_port/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/amq_port/logs/gds.log; echo "amq_port gds failed: $(BUILD)/amq_port/logs/gds.log"; exit 1; }
	@test -s $@ || { echo "amq_port gds wrote no file"; exit 1; }

$(amq_port_FINAL).png: $(amq_port_FINAL).odb flow/common/picture.tcl
	@QT_QPA_PLATFORM=offscreen DEF_FILE=$(amq_port_FINAL).def IMAGE_FILE=$@ \
	  openroad -no_splash -exit flow/common/picture.tcl > $(BUILD)/amq_port/logs/final_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/amq_port/logs/final_picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# Each corner's timing view is written in a session with that corner alone,
# since a session with several gives every view the slow clock to output.
# The slow session also writes the abstract.
amq_port_VIEWS_DIR := $(BUILD)/amq_port/views
amq_port_LIBS      := $(foreach corner,SS TT FF,$(amq_port_VIEWS_DIR)/amq_port_$(corner).lib)
amq_port_VIEWS     := $(amq_port_VIEWS_DIR)/amq_port.lef $(amq_port_LIBS)

$(amq_port_VIEWS_DIR)/amq_port_%.lib: $(BUILD)/amq_port/stamps/views_%.md5
	@mkdir -p $(amq_port_VIEWS_DIR)
	@echo "amq_port: views $*"
	@DESIGN=amq_port STAGE=views_$* STAGE_INPUT=$(amq_port_FINAL).odb VIEW_CORNER=$* VIEWS_DIR=$(amq_port_VIEWS_DIR) \
	  RESULTS_DIR=$(BUILD)/amq_port $(amq_port_ENV) \
	  $(PNR_RUN) flow/amq_port/views.tcl > $(BUILD)/amq_port/logs/views_$*.log 2>&1 \
	  || { tail -40 $(BUILD)/amq_port/logs/views_$*.log; echo "amq_port views $* failed: $(BUILD)/amq_port/logs/views_$*.log"; exit 1; }
	@test -s $@ || { echo "amq_port views $* wrote no Liberty"; exit 1; }

$(BUILD)/amq_port/stamps/views_%.md5: $(amq_port_FINAL).odb flow/amq_port/views.tcl $(FLOW_SETUP) $(amq_port_FILES) FORCE
	$(call write_stamp,$(amq_port_FINAL).odb flow/amq_port/views.tcl $(FLOW_SETUP) $(amq_port_FILES),$(amq_port_ENV) $(PNR_RUN) $*)

.PRECIOUS: $(BUILD)/amq_port/stamps/views_%.md5

$(amq_port_VIEWS_DIR)/amq_port.lef: $(amq_port_VIEWS_DIR)/amq_port_SS.lib
	@test -s $@ || { echo "amq_port views SS wrote no abstract"; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

.PHONY: amq_port-final amq_port-views
amq_port-final: $(amq_port_FINAL).odb $(amq_port_FINAL).v $(amq_port_FINAL).gds $(amq_port_FINAL).png
amq_port-views: $(amq_port_VIEWS)
