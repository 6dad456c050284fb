# ============================================================================
# eco.mk  ECO 1 sources, synthesis and layout on release 1.2's top
# ============================================================================

# The released rtl/, model/ and tb/ stay as they are. ECO 1's changes are
# patches, applied in this order to a copy under the build folder.
ECO_NAME     := eco1
ECO_SRC      := $(BUILD)/$(ECO_NAME)/src
ECO_PATCHES  := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_BASE     := $(shell find rtl model/amq_ref_pkg.sv model/macros model/cells tb -type f 2>/dev/null | sort)

$(ECO_SRC)/applied.md5: $(ECO_BASE) $(ECO_PATCHES) eco/eco.mk
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/model
	@cp -r rtl tb $(ECO_SRC)/
	@cp -r model/amq_ref_pkg.sv model/macros model/cells $(ECO_SRC)/model/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch \
	    || { echo "ECO 1: $$patch does not apply"; exit 1; }; \
	done
	@md5sum $(ECO_BASE) $(ECO_PATCHES) > $@
	@echo "ECO 1: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied.md5
