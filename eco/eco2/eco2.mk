# ============================================================================
# eco2.mk  ECO 2 sources, synthesis and layout on release 1.3's top
# ============================================================================

# ECO 2's patches follow ECO 1's on a copy of the released sources.
ECO2_NAME    := eco2
ECO2_SRC     := $(BUILD)/$(ECO2_NAME)/src
ECO2_PATCHES := $(ECO_PATCHES) $(wildcard eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/tb.patch)

$(ECO2_SRC)/applied.md5: $(ECO_BASE) $(ECO2_PATCHES)
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)/model
	@cp -r rtl tb $(ECO2_SRC)/
	@cp -r model/amq_ref_pkg.sv model/macros model/cells $(ECO2_SRC)/model/
	@for patch in $(ECO2_PATCHES); do \
	  patch -s -p1 -F0 -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch \
	    || { echo "ECO 2: $$patch does not apply"; exit 1; }; \
	done
	@md5sum $(ECO_BASE) $(ECO2_PATCHES) > $@
	@echo "ECO 2: $(words $(ECO2_PATCHES)) patches applied in $(ECO2_SRC)"

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/applied.md5

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# Release 1.2's script, constraints and partition view, as for ECO 1, so that
# registers and most gates come out as they did there
ECO2_TOP  := $(BUILD)/arras_amq_$(ECO2_NAME)
ECO2_RTL   = $(patsubst %,$(ECO2_SRC)/%,$(arras_amq_RTL))

$(ECO2_TOP)/synth.v: $(ECO2_TOP)/stamps/synth.md5
	@mkdir -p $(ECO2_TOP)/logs
	@echo "synthesis of ECO 2's top"
	@SYNTH_TOP=arras_amq SYNTH_RTL="$(ECO2_RTL)" SYNTH_SDC=$(arras_amq_SDC) SYNTH_OUT=$(ECO2_TOP) THREADS=$(THREADS) \
	  $(arras_amq_SYNTH_ENV) $(SYNTH_RUN) > $(ECO2_TOP)/logs/synth.log 2>&1 \
	  || { tail -40 $(ECO2_TOP)/logs/synth.log; echo "synthesis of ECO 2 failed: $(ECO2_TOP)/logs/synth.log"; exit 1; }

$(ECO2_TOP)/stamps/synth.md5: $(ECO2_SRC)/applied.md5 $(arras_amq_SDC) $(filter %_SS.lib,$(arras_amq_PORT_LIBS)) $(SYNTH_SCRIPT) \
                              flow/common/libraries.tcl FORCE
	$(call write_stamp,$(ECO2_RTL) $(arras_amq_SDC) $(filter %_SS.lib,$(arras_amq_PORT_LIBS)) $(SYNTH_SCRIPT) flow/common/libraries.tcl,$(arras_amq_SYNTH_ENV) $(SYNTH_RUN))

.PHONY: eco2-synth
eco2-synth: $(ECO2_TOP)/synth.v

# ----------------------------------------------------------------------------
# Patch and layout
# ----------------------------------------------------------------------------

# Derived against release 1.3's routed netlist, as ECO 1's was against
# release 1.2's
$(ECO2_TOP)/patch/patch.tcl: $(ECO2_TOP)/synth.v $(ECO_TOP)/final.v scripts/eco_patch.py
	@mkdir -p $(@D)
	@echo "ECO 2: patch"
	@python3 scripts/eco_patch.py --new $(ECO2_TOP)/synth.v --routed $(ECO_TOP)/final.v --held 'u_port0/scan_in*' \
	  --prefix eco2_ --liberty $(ECO_LIBERTY) --out $@ --report $(@D)/patch.txt \
	  > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/patch.log

# The change on release 1.3's final database, then the released repair and
# finish stages with ECO 2's functional constraints
ECO2_SDC     := constraints/arras_amq_eco2.func.sdc
ECO2_ENV      = $(arras_amq_ENV) SDC_FILE=$(ECO2_SDC) ECO_PATCH=$(ECO2_TOP)/patch/patch.tcl BASE_SPEF=$(ECO_TOP)/final.spef \
                ECO_CHAINS_IN=$(BUILD)/arras_amq/scan/chains.txt
ECO2_STAGES  := route:eco2:$(ECO_TOP)/final eco:eco:$(ECO2_TOP)/route final:finish:$(ECO2_TOP)/eco

# $(call eco2_stage,DATABASE,SCRIPT,INPUT)
define eco2_stage
$(ECO2_TOP)/$(1).odb: $(ECO2_TOP)/stamps/$(1).md5
	@mkdir -p $(ECO2_TOP)/logs
	@echo "ECO 2: $(2)"
	@DESIGN=arras_amq STAGE=$(2) STAGE_DB=$(1) STAGE_INPUT=$(3).odb NETLIST=$(ECO2_TOP)/synth.v RESULTS_DIR=$(ECO2_TOP) \
	  $$(ECO2_ENV) $$(PNR_RUN) flow/arras_amq/$(2).tcl > $(ECO2_TOP)/logs/$(2).log 2>&1 \
	  || { tail -40 $(ECO2_TOP)/logs/$(2).log; echo "ECO 2 $(2) failed: $(ECO2_TOP)/logs/$(2).log"; exit 1; }

$(ECO2_TOP)/stamps/$(1).md5: $(3).odb $(ECO2_TOP)/patch/patch.tcl flow/arras_amq/$(2).tcl $(FLOW_SETUP) $$(arras_amq_FILES) \
                              $$(arras_amq_eco_FILES) $(ECO2_SDC) $(BUILD)/arras_amq/scan/chains.txt FORCE
	$$(call write_stamp,$(3).odb $(ECO2_TOP)/patch/patch.tcl flow/arras_amq/$(2).tcl $(FLOW_SETUP) $$(arras_amq_FILES) $$(arras_amq_eco_FILES) $(ECO2_SDC) $(BUILD)/arras_amq/scan/chains.txt,$$(ECO2_ENV) $$(PNR_RUN))
endef

$(foreach stage,$(ECO2_STAGES),$(eval $(call eco2_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

$(ECO2_TOP)/final.def $(ECO2_TOP)/final.v: $(ECO2_TOP)/final.odb
	@test -s $@ || { echo "ECO 2 finish wrote no $@"; exit 1; }

$(ECO2_TOP)/scan/chains.txt: $(ECO2_TOP)/route.odb
	@test -s $@ || { echo "ECO 2 wrote no chain report"; exit 1; }

$(ECO2_TOP)/final.gds: $(ECO2_TOP)/final.def flow/arras_amq/gds_merge.py $(arras_amq_KIT_GDS) $(arras_amq_PORT_GDS)
	@echo "ECO 2: GDS"
	@klayout -zz -r flow/arras_amq/gds_merge.py -rd def_file=$(ECO2_TOP)/final.def -rd out_file=$@ \
	  -rd tech_file=$(arras_amq_KIT)/KLayout/asap7.lyt \
	  -rd lef_files="$(arras_amq_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(arras_amq_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(arras_amq_MEM_LEFS) $(arras_amq_PORT_LEF)" \
	  -rd gds_files="$(arras_amq_KIT_GDS) $(arras_amq_PORT_GDS)" -rd allow_empty="$(arras_amq_GDS_EMPTY)" \
	  > $(ECO2_TOP)/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO2_TOP)/logs/gds.log; echo "ECO 2 GDS failed: $(ECO2_TOP)/logs/gds.log"; exit 1; }

$(ECO2_TOP)/final.png: $(ECO2_TOP)/final.def flow/arras_amq/picture.tcl
	@QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ MACRO_LEFS="$(arras_amq_MEM_LEFS) $(arras_amq_PORT_LEF)" \
	  openroad -no_splash -exit flow/arras_amq/picture.tcl > $(ECO2_TOP)/logs/picture_final.log 2>&1 \
	  || { tail -20 $(ECO2_TOP)/logs/picture_final.log; exit 1; }

.PRECIOUS: $(ECO2_TOP)/stamps/%.md5

.PHONY: eco2-patch eco2-final
eco2-patch: $(ECO2_TOP)/patch/patch.tcl
eco2-final: $(ECO2_TOP)/final.odb $(ECO2_TOP)/final.v $(ECO2_TOP)/final.gds $(ECO2_TOP)/final.png

# ----------------------------------------------------------------------------
# Frozen table
# ----------------------------------------------------------------------------

# Against release 1.3's final DEF, which is ECO 1's
ECO2_FROZEN = python3 scripts/eco_frozen.py --start $(ECO_TOP)/final.def --final $(ECO2_TOP)/final.def \
                --start-name build/arras_amq_eco1/final.def --eco 2 --base "release 1.3"

.PHONY: eco2-frozen eco2-frozen-check
eco2-frozen: $(ECO2_TOP)/final.def $(ECO_TOP)/final.def
	@$(ECO2_FROZEN) --out signoff/arras_amq_eco2.frozen.toml

eco2-frozen-check: $(ECO2_TOP)/final.def $(ECO_TOP)/final.def
	@$(ECO2_FROZEN) --out $(ECO2_TOP)/frozen.toml
	@cmp -s $(ECO2_TOP)/frozen.toml signoff/arras_amq_eco2.frozen.toml \
	  || { diff signoff/arras_amq_eco2.frozen.toml $(ECO2_TOP)/frozen.toml | head -20; \
	       echo "ECO 2: the layout's removed and moved cells differ from signoff/arras_amq_eco2.frozen.toml"; exit 1; }
	@echo "ECO 2: frozen table matches the layout"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

$(ECO2_TOP)/cells.png: $(ECO2_TOP)/final.def $(ECO_TOP)/final.def scripts/eco_picture.py
	@python3 scripts/eco_picture.py --start $(ECO_TOP)/final.def --final $(ECO2_TOP)/final.def \
	  --lef $(arras_amq_MEM_LEFS) $(arras_amq_PORT_LEF) --out $@

.PHONY: eco2-picture
eco2-picture: $(ECO2_TOP)/cells.png
