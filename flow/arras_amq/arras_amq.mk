# ============================================================================
# arras_amq.mk  Top level synthesis and layout stages
# ============================================================================

arras_amq_KIT       := $(FLOW_HOME)/platforms/asap7

# Partition views, written by the partition's flow. Its timing views stay
# out until that flow writes them, and until then no path into a partition
# is timed here.
arras_amq_PORT_LEF  ?= $(BUILD)/amq_port/views/amq_port.lef
arras_amq_PORT_LIBS ?=

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

arras_amq_MEMORIES  := fakeram_256x128 fakeram7_256x32 fakeregfile_32x46
arras_amq_MEM_LEFS  := $(foreach macro,$(arras_amq_MEMORIES),$(arras_amq_KIT)/lef/$(macro).lef)
arras_amq_MEM_LIBS  := $(foreach macro,$(arras_amq_MEMORIES),$(arras_amq_KIT)/lib/NLDM/$(macro).lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The partition is a black box here: only its module header is read.
arras_amq_RTL       ?= rtl/amq_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/mem/*.sv)) \
                       rtl/port/amq_port.sv $(sort $(wildcard rtl/top/*.sv))
arras_amq_SDC       := constraints/arras_amq.func.sdc
arras_amq_SYNTH_ENV := SYNTH_BLACKBOXES=amq_port \
                       SYNTH_BOX_LIBS="$(arras_amq_MEM_LIBS) $(filter %_SS.lib,$(arras_amq_PORT_LIBS))"

$(eval $(call synth_rules,arras_amq,$(arras_amq_RTL),$(arras_amq_SDC),$(arras_amq_SYNTH_ENV)))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

arras_amq_ENV       := SDC_FILE=$(arras_amq_SDC) \
                       MACRO_LEFS="$(arras_amq_MEM_LEFS) $(arras_amq_PORT_LEF)" \
                       MACRO_LIBS_SS="$(arras_amq_MEM_LIBS) $(filter %_SS.lib,$(arras_amq_PORT_LIBS))" \
                       MACRO_LIBS_TT="$(arras_amq_MEM_LIBS) $(filter %_TT.lib,$(arras_amq_PORT_LIBS))" \
                       MACRO_LIBS_FF="$(arras_amq_MEM_LIBS) $(filter %_FF.lib,$(arras_amq_PORT_LIBS))"
arras_amq_FILES     := flow/arras_amq/settings.tcl $(arras_amq_SDC) $(arras_amq_PORT_LEF) $(arras_amq_PORT_LIBS)

arras_amq_STAGES    ?= floorplan pdn scan_swap global_place scan_stitch place

arras_amq_scan_swap_FILES   := flow/common/scan_swap.tcl
arras_amq_scan_stitch_FILES := flow/common/scan_stitch.tcl

$(eval $(call stage_chain,arras_amq,$(BUILD)/arras_amq/synth.v,$(arras_amq_STAGES)))

arras_amq_LAST      := $(BUILD)/arras_amq/$(lastword $(arras_amq_STAGES))

.PHONY: arras_amq arras_amq-picture arras_amq-early
arras_amq: $(arras_amq_LAST).odb

# Macro placement picture of the last stage
arras_amq-picture: $(arras_amq_LAST).png

$(arras_amq_LAST).png: $(arras_amq_LAST).odb flow/arras_amq/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(arras_amq_LAST).def IMAGE_FILE=$@ \
	  MACRO_LEFS="$(arras_amq_MEM_LEFS) $(arras_amq_PORT_LEF)" \
	  openroad -no_splash -exit flow/arras_amq/picture.tcl > $(BUILD)/arras_amq/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/arras_amq/logs/picture.log; exit 1; }

# Constraints and taps of the last stage, before routing
arras_amq-early: $(arras_amq_LAST).odb
	signoff run signoff/arras_amq.toml --early $(arras_amq_LAST).def
