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
