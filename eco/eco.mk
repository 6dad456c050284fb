# ============================================================================
# eco.mk  ECO 1 sources, synthesis and layout on release 1.2's top
# ============================================================================

# The released rtl/, model/ and tb/ stay as they are. ECO 1's changes are
# patches, applied in this order to a copy under the build folder.
ECO_NAME     := eco1
ECO_SRC      := $(BUILD)/$(ECO_NAME)/src
ECO_PATCHES  := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_BASE     := $(shell find rtl model/amq_ref_pkg.sv model/macros model/cells tb -type f 2>/dev/null | sort)

$(ECO_SRC)/applied.md5: $(ECO_BASE) $(ECO_PATCHES)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/model
	@cp -r rtl tb $(ECO_SRC)/
	@cp -r model/amq_ref_pkg.sv model/macros model/cells $(ECO_SRC)/model/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -F0 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch \
	    || { echo "ECO 1: $$patch does not apply"; exit 1; }; \
	done
	@md5sum $(ECO_BASE) $(ECO_PATCHES) > $@
	@echo "ECO 1: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied.md5

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# Same script, constraints and partition view as release 1.2's top, so that
# registers and most gates come out as they did there. This netlist is the
# reference of the ECO's equivalence check, and the source of its new gates.
ECO_TOP      := $(BUILD)/arras_amq_$(ECO_NAME)
ECO_RTL       = $(patsubst %,$(ECO_SRC)/%,$(arras_amq_RTL))

$(ECO_TOP)/synth.v: $(ECO_TOP)/stamps/synth.md5
	@mkdir -p $(ECO_TOP)/logs
	@echo "synthesis of ECO 1's top"
	@SYNTH_TOP=arras_amq SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(arras_amq_SDC) SYNTH_OUT=$(ECO_TOP) THREADS=$(THREADS) \
	  $(arras_amq_SYNTH_ENV) $(SYNTH_RUN) > $(ECO_TOP)/logs/synth.log 2>&1 \
	  || { tail -40 $(ECO_TOP)/logs/synth.log; echo "synthesis of ECO 1 failed: $(ECO_TOP)/logs/synth.log"; exit 1; }

$(ECO_TOP)/stamps/synth.md5: $(ECO_SRC)/applied.md5 $(arras_amq_SDC) $(filter %_SS.lib,$(arras_amq_PORT_LIBS)) $(SYNTH_SCRIPT) \
                             flow/common/libraries.tcl FORCE
	$(call write_stamp,$(ECO_RTL) $(arras_amq_SDC) $(filter %_SS.lib,$(arras_amq_PORT_LIBS)) $(SYNTH_SCRIPT) flow/common/libraries.tcl,$(arras_amq_SYNTH_ENV) $(SYNTH_RUN))

.PHONY: eco-synth
eco-synth: $(ECO_TOP)/synth.v

# ----------------------------------------------------------------------------
# Patch and layout
# ----------------------------------------------------------------------------

# Cell views at the setup corner, the memories' and the partition's
ECO_LIBERTY  = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT, \
                 $(wildcard $(arras_amq_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
               $(arras_amq_MEM_LIBS) $(filter %_SS.lib,$(arras_amq_PORT_LIBS))

# u_port0's scan_in is fed by the top's chain segments in layout and by the
# scan_in port in synthesis, so it is held out, as sign-off holds it.
$(ECO_TOP)/patch/patch.tcl: $(ECO_TOP)/synth.v $(arras_amq_FINAL).v scripts/eco_patch.py
	@mkdir -p $(@D)
	@echo "ECO 1: patch"
	@python3 scripts/eco_patch.py --new $(ECO_TOP)/synth.v --routed $(arras_amq_FINAL).v --held 'u_port0/scan_in*' \
	  --liberty $(ECO_LIBERTY) --out $@ --report $(@D)/patch.txt \
	  > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/patch.log

# The change, placed and routed on release 1.2's final database, then the
# released repair and finish stages on it
ECO_ENV      = $(arras_amq_ENV) ECO_PATCH=$(ECO_TOP)/patch/patch.tcl BASE_SPEF=$(arras_amq_FINAL).spef
ECO_STAGES   := route:eco1:$(arras_amq_FINAL) eco:eco:$(ECO_TOP)/route final:finish:$(ECO_TOP)/eco

# $(call eco_stage,DATABASE,SCRIPT,INPUT)
define eco_stage
$(ECO_TOP)/$(1).odb: $(ECO_TOP)/stamps/$(1).md5
	@mkdir -p $(ECO_TOP)/logs
	@echo "ECO 1: $(2)"
	@DESIGN=arras_amq STAGE=$(2) STAGE_DB=$(1) STAGE_INPUT=$(3).odb NETLIST=$(ECO_TOP)/synth.v RESULTS_DIR=$(ECO_TOP) \
	  $$(ECO_ENV) $$(PNR_RUN) flow/arras_amq/$(2).tcl > $(ECO_TOP)/logs/$(2).log 2>&1 \
	  || { tail -40 $(ECO_TOP)/logs/$(2).log; echo "ECO 1 $(2) failed: $(ECO_TOP)/logs/$(2).log"; exit 1; }

$(ECO_TOP)/stamps/$(1).md5: $(3).odb $(ECO_TOP)/patch/patch.tcl flow/arras_amq/$(2).tcl $(FLOW_SETUP) $$(arras_amq_FILES) \
                             $$(arras_amq_eco_FILES) FORCE
	$$(call write_stamp,$(3).odb $(ECO_TOP)/patch/patch.tcl flow/arras_amq/$(2).tcl $(FLOW_SETUP) $$(arras_amq_FILES) $$(arras_amq_eco_FILES),$$(ECO_ENV) $$(PNR_RUN))
endef

$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

$(ECO_TOP)/final.def $(ECO_TOP)/final.v: $(ECO_TOP)/final.odb
	@test -s $@ || { echo "ECO 1 finish wrote no $@"; exit 1; }

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def flow/arras_amq/gds_merge.py $(arras_amq_KIT_GDS) $(arras_amq_PORT_GDS)
	@echo "ECO 1: GDS"
	@klayout -zz -r flow/arras_amq/gds_merge.py -rd def_file=$(ECO_TOP)/final.def -rd out_file=$@ \
	  -rd tech_file=$(arras_amq_KIT)/KLayout/asap7.lyt \
	  -rd lef_files="$(arras_amq_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(arras_amq_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(arras_amq_MEM_LEFS) $(arras_amq_PORT_LEF)" \
	  -rd gds_files="$(arras_amq_KIT_GDS) $(arras_amq_PORT_GDS)" -rd allow_empty="$(arras_amq_GDS_EMPTY)" \
	  > $(ECO_TOP)/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_TOP)/logs/gds.log; echo "ECO 1 GDS failed: $(ECO_TOP)/logs/gds.log"; exit 1; }

$(ECO_TOP)/final.png: $(ECO_TOP)/final.def flow/arras_amq/picture.tcl
	@QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ MACRO_LEFS="$(arras_amq_MEM_LEFS) $(arras_amq_PORT_LEF)" \
	  openroad -no_splash -exit flow/arras_amq/picture.tcl > $(ECO_TOP)/logs/picture_final.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/picture_final.log; exit 1; }

.PRECIOUS: $(ECO_TOP)/stamps/%.md5

.PHONY: eco-patch eco-final
eco-patch: $(ECO_TOP)/patch/patch.tcl
eco-final: $(ECO_TOP)/final.odb $(ECO_TOP)/final.v $(ECO_TOP)/final.gds $(ECO_TOP)/final.png

# ----------------------------------------------------------------------------
# Frozen table
# ----------------------------------------------------------------------------

# The configuration's list of removed and moved standing cells is committed,
# and must match what the ECO's layout removed and moved.
ECO_FROZEN = python3 scripts/eco_frozen.py --start $(arras_amq_FINAL).def --final $(ECO_TOP)/final.def \
               --start-name build/arras_amq/final.def

.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_TOP)/final.def $(arras_amq_FINAL).def
	@$(ECO_FROZEN) --out signoff/arras_amq_eco1.frozen.toml

eco-frozen-check: $(ECO_TOP)/final.def $(arras_amq_FINAL).def
	@$(ECO_FROZEN) --out $(ECO_TOP)/frozen.toml
	@cmp -s $(ECO_TOP)/frozen.toml signoff/arras_amq_eco1.frozen.toml \
	  || { diff signoff/arras_amq_eco1.frozen.toml $(ECO_TOP)/frozen.toml | head -20; \
	       echo "ECO 1: the layout's removed and moved cells differ from signoff/arras_amq_eco1.frozen.toml"; exit 1; }
	@echo "ECO 1: frozen table matches the layout"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# New cells in red and removed cells in blue, over the macros and partitions
$(ECO_TOP)/cells.png: $(ECO_TOP)/final.def $(arras_amq_FINAL).def scripts/eco_picture.py
	@python3 scripts/eco_picture.py --start $(arras_amq_FINAL).def --final $(ECO_TOP)/final.def \
	  --lef $(arras_amq_MEM_LEFS) $(arras_amq_PORT_LEF) --out $@

.PHONY: eco-picture
eco-picture: $(ECO_TOP)/cells.png
