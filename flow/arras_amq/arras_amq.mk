# ============================================================================
# arras_amq.mk  Top level synthesis and layout stages
# ============================================================================

arras_amq_KIT       := $(FLOW_HOME)/platforms/asap7

# Partition views, written by the partition's flow. The clock tree reads the
# partition's own insertion from its timing views.
arras_amq_PORT_VIEWS ?= $(BUILD)/amq_port/views
arras_amq_PORT_LEF   ?= $(arras_amq_PORT_VIEWS)/amq_port.lef
arras_amq_PORT_LIBS  ?= $(foreach corner,SS TT FF,$(arras_amq_PORT_VIEWS)/amq_port_$(corner).lib)
arras_amq_PORT_GDS   ?= $(BUILD)/amq_port/final.gds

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

# Synthesis times the paths into the partitions from their slow view, so the
# partition's views come first, and a new view synthesizes the top again.
$(eval $(call synth_rules,arras_amq,$(arras_amq_RTL),$(arras_amq_SDC),$(arras_amq_SYNTH_ENV),$(filter %_SS.lib,$(arras_amq_PORT_LIBS))))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Top floorplan: spread, the bank pairs at the die's ends with the logic
# between them, or centred, the macro row of release 1.0 between two bands
TOP_FLOORPLAN       ?= spread

arras_amq_SHIFT_SDC := constraints/arras_amq.shift.sdc
arras_amq_ENV       := SDC_FILE=$(arras_amq_SDC) SHIFT_SDC_FILE=$(arras_amq_SHIFT_SDC) TOP_FLOORPLAN=$(TOP_FLOORPLAN) \
                       ROUTER_HOOK=$(ROUTER_TOP_HOOK) ESTIMATE_HOOK=$(ESTIMATE_HOOK) \
                       MACRO_LEFS="$(arras_amq_MEM_LEFS) $(arras_amq_PORT_LEF)" \
                       MACRO_LIBS_SS="$(arras_amq_MEM_LIBS) $(filter %_SS.lib,$(arras_amq_PORT_LIBS))" \
                       MACRO_LIBS_TT="$(arras_amq_MEM_LIBS) $(filter %_TT.lib,$(arras_amq_PORT_LIBS))" \
                       MACRO_LIBS_FF="$(arras_amq_MEM_LIBS) $(filter %_FF.lib,$(arras_amq_PORT_LIBS))"
arras_amq_FILES     := flow/arras_amq/settings.tcl $(arras_amq_SDC) $(arras_amq_PORT_LEF) $(arras_amq_PORT_LIBS) $(ESTIMATE_HOOK)

arras_amq_STAGES    ?= floorplan pdn scan_swap global_place scan_stitch place cts route eco finish

arras_amq_floorplan_FILES   := $(ROUTER_TOP_HOOK)
arras_amq_scan_swap_FILES   := flow/common/scan_swap.tcl
arras_amq_scan_stitch_FILES := flow/common/scan_stitch.tcl
arras_amq_cts_FILES         := $(arras_amq_SHIFT_SDC) flow/arras_amq/clock_report.tcl
arras_amq_route_FILES       := $(arras_amq_SHIFT_SDC) flow/arras_amq/clock_report.tcl
arras_amq_eco_FILES         := $(arras_amq_SHIFT_SDC) flow/arras_amq/clock_report.tcl
arras_amq_finish_FILES      := $(arras_amq_SHIFT_SDC) flow/arras_amq/clock_report.tcl

# The last stage writes final.odb, final.def and the netlist final.v.
arras_amq_finish_DB := final

$(eval $(call stage_chain,arras_amq,$(BUILD)/arras_amq/synth.v,$(arras_amq_STAGES)))

# ----------------------------------------------------------------------------
# Final netlist and GDS
# ----------------------------------------------------------------------------

arras_amq_FINAL     := $(BUILD)/arras_amq/final

# The placed database, which the floorplan and scan checks read, as in the partition
arras_amq_LAST      := $(BUILD)/arras_amq/place

$(arras_amq_FINAL).v: $(arras_amq_FINAL).odb
	@test -s $@ || { echo "arras_amq finish wrote no netlist"; exit 1; }

# Cells that may stay empty in the GDS: the kit ships no layout of its
# memory macros, which sign-off treats as black boxes.
arras_amq_KIT_GDS   := $(foreach vt,L R SL,$(arras_amq_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
arras_amq_GDS_EMPTY ?= fakeram.* fakeregfile.*

$(arras_amq_FINAL).gds: $(arras_amq_FINAL).def flow/arras_amq/gds_merge.py $(arras_amq_KIT_GDS) $(arras_amq_PORT_GDS)
	@echo "arras_amq: GDS"
	@klayout -zz -r flow/arras_amq/gds_merge.py -rd def_file=$(arras_amq_FINAL).def -rd out_file=$@ \
	  -rd tech_file=$(arras_amq_KIT)/KLayout/asap7.lyt \
	  -rd lef_files="$(arras_amq_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(arras_amq_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(arras_amq_MEM_LEFS) $(arras_amq_PORT_LEF)" \
	  -rd gds_files="$(arras_amq_KIT_GDS) $(arras_amq_PORT_GDS)" -rd allow_empty="$(arras_amq_GDS_EMPTY)" \
	  > $(BUILD)/arras_amq/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(BUILD)/arras_amq/logs/gds.log; echo "arras_amq GDS failed: $(BUILD)/arras_amq/logs/gds.log"; exit 1; }

.PHONY: arras_amq arras_amq-picture arras_amq-early arras_amq-final
arras_amq: $(arras_amq_FINAL).odb
arras_amq-final: $(arras_amq_FINAL).odb $(arras_amq_FINAL).v $(arras_amq_FINAL).gds $(arras_amq_FINAL).png

# ----------------------------------------------------------------------------
# Pictures and early checks
# ----------------------------------------------------------------------------

arras_amq-picture: $(arras_amq_FINAL).png

$(BUILD)/arras_amq/%.png: $(BUILD)/arras_amq/%.def flow/arras_amq/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	  MACRO_LEFS="$(arras_amq_MEM_LEFS) $(arras_amq_PORT_LEF)" \
	  openroad -no_splash -exit flow/arras_amq/picture.tcl > $(BUILD)/arras_amq/logs/picture_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/arras_amq/logs/picture_$*.log; exit 1; }

# Constraints and taps of the placed design, before the clock tree
arras_amq-early: $(BUILD)/arras_amq/place.odb
	signoff run signoff/arras_amq.toml -D floorplan=$(TOP_FLOORPLAN) --early $(BUILD)/arras_amq/place.def
