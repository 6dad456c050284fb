# ============================================================================
# handoff.mk  Hand-off views, their read-back and the hold reports
# ============================================================================

HANDOFF_OUT       := $(BUILD)/handoff$(OWN_SUFFIX)
HANDOFF_LEVELS    := amq_port arras_amq
HANDOFF_PARTITION := amq_port
HANDOFF_CORNERS   := SS TT FF
HANDOFF_MODES     := func shift
HANDOFF_CHECKS    := $(HANDOFF_OUT)/checks
HANDOFF_HOLD      := $(HANDOFF_OUT)/hold
HANDOFF_CASES     := $(HANDOFF_OUT)/cases

# Run record that the build belongs to, named in every generated table
HANDOFF_RUN       ?=

HANDOFF_KIT_LIBS  := $(arras_amq_MEM_LIBS)
HANDOFF_KIT_LEFS  := $(arras_amq_MEM_LEFS)

# The router's own extraction does not match sign-off's, so the parasitics
# are extracted by OpenROAD from the DEF, as sign-off extracts them.
HANDOFF_EXTRACT    = $(METRICS_OPENROAD)

# Lines of the hand-off's own scripts, which make prints from their logs
HANDOFF_SAY       := ^[A-Za-z][A-Za-z ]{13} |: (PASS|FAIL)

# $(call handoff_cmd,LOG,COMMAND): runs a script, keeps its log, prints the
# script's own lines and passes on its status
handoff_cmd = mkdir -p $(dir $(1)) && { $(2) > $(1) 2>&1; status=$$?; grep -E '$(HANDOFF_SAY)' $(1); \
  test $$status = 0 || { tail -5 $(1); echo "failed: $(1)"; false; }; }

# $(call handoff_expect,LOG,COMMAND,PATTERNS): the command must fail, and its
# log must hold a line for each pattern
handoff_expect = mkdir -p $(dir $(1)) && { if $(2) > $(1) 2>&1; then grep -E '$(HANDOFF_SAY)' $(1); \
  echo "passed on a bad input: $(1)"; exit 1; fi; grep -E '$(HANDOFF_SAY)' $(1); \
  for pattern in $(3); do grep -q -E "$$pattern" $(1) || { echo "no line matches '$$pattern' in $(1)"; exit 1; }; done; }

# ----------------------------------------------------------------------------
# Inputs from the flow
# ----------------------------------------------------------------------------

# The hand-off never starts a flow stage. It takes each level's final files
# as they stand, after checking that every stage stamp of the level still
# matches its input files, so that no stage would run again. The top's are
# those of scripts/top_layout.mk.
handoff_finals = $(foreach suffix,odb def v gds,$(call layout_dir,$(1))/final.$(suffix))

HANDOFF_amq_port_VIEWS  := $(arras_amq_PORT_LEF) $(arras_amq_PORT_LIBS)
HANDOFF_arras_amq_VIEWS :=

# $(call handoff_input_rules,LEVEL)
define handoff_input_rules
$(HANDOFF_OUT)/stamps/$(1).md5: FORCE
	@for file in $(call handoff_finals,$(1)) $(HANDOFF_$(1)_VIEWS); do \
	  test -s $$$$file || { echo "$$$$file is missing: build the level's final layout and views first"; exit 1; }; \
	done
	@for stamp in $(call layout_dir,$(1))/stamps/*.md5; do \
	  stale=$$$$(grep -v ' -$$$$' $$$$stamp | md5sum -c --quiet 2>/dev/null | sed 's/: FAILED.*//'); \
	  test -z "$$$$stale" || { echo "$$$$stamp no longer matches $$$$stale: the layout of $(1) is stale"; exit 1; }; \
	done
	@for file in $(call layout_dir,$(1))/final.v $(call layout_dir,$(1))/final.gds; do \
	  test ! $(call layout_dir,$(1))/final.def -nt $$$$file || { echo "$$$$file is older than the final DEF"; exit 1; }; \
	done
	$$(call write_stamp,$(call handoff_finals,$(1)) $(HANDOFF_$(1)_VIEWS),$(1))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_input_rules,$(level))))

# ----------------------------------------------------------------------------
# Files of each level
# ----------------------------------------------------------------------------

# $(call handoff_level_rules,LEVEL,MACRO LEFS)
define handoff_level_rules
HANDOFF_$(1)_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(1)_$(corner).spef)
HANDOFF_$(1)_LIBS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(1)_$(corner).lib)
HANDOFF_$(1)_FILES := $(foreach suffix,odb def v gds lef,$(HANDOFF_OUT)/$(1)/$(1).$(suffix)) \
                      $$(HANDOFF_$(1)_LIBS) $$(HANDOFF_$(1)_SPEFS) $(HANDOFF_OUT)/$(1)/$(1).func.sdc

# Database, DEF, netlist and GDS as the flow wrote them
$(HANDOFF_OUT)/$(1)/$(1).%: $(HANDOFF_OUT)/stamps/$(1).md5
	@mkdir -p $$(@D)
	cp $(call layout_dir,$(1))/final.$$* $$@

# One extraction serves every corner, since the kit has one set of wire
# rules; the corner files are links to it.
$(HANDOFF_OUT)/$(1)/$(1)_SS.spef: $(HANDOFF_OUT)/stamps/$(1).md5 scripts/handoff_spef.tcl scripts/metrics_setup.tcl $(2)
	@mkdir -p $$(@D) $(HANDOFF_OUT)/logs
	@echo "$(1): parasitics"
	@$$(call handoff_cmd,$(HANDOFF_OUT)/logs/$(1)_spef.log,\
	  LEVEL=$(1) DEF=$(call layout_dir,$(1))/final.def SPEF=$$@ MACRO_LEFS="$(2)" $$(HANDOFF_EXTRACT) scripts/handoff_spef.tcl)

$(HANDOFF_OUT)/$(1)/$(1)_TT.spef $(HANDOFF_OUT)/$(1)/$(1)_FF.spef: $(HANDOFF_OUT)/$(1)/$(1)_SS.spef
	ln -f $$< $$@

# Each mode's constraints as the level's sign-off configuration and the
# files that it includes name them
$(HANDOFF_OUT)/$(1)/$(1).func.sdc: $(call signoff_config,$(1)) $(wildcard signoff/$(1).*.toml) $(HANDOFF_OUT)/stamps/$(1).md5 \
                                   scripts/handoff_inputs.py
	python3 -B scripts/handoff_inputs.py sdc --config $(call signoff_config,$(1)) --define floorplan=$(TOP_FLOORPLAN) \
	  --level $(1) --out $$(@D)
	@test -s $$@ || { echo "$(call signoff_config,$(1)) names no func mode"; exit 1; }
endef

$(eval $(call handoff_level_rules,amq_port,))
$(eval $(call handoff_level_rules,arras_amq,$(HANDOFF_KIT_LEFS) $(HANDOFF_OUT)/amq_port/amq_port.lef))

# The partition's abstract and timing views are those the top was built
# with, copied unchanged.
$(HANDOFF_OUT)/amq_port/amq_port.lef: $(HANDOFF_OUT)/stamps/amq_port.md5
	@mkdir -p $(@D)
	cp $(arras_amq_PORT_LEF) $@

$(HANDOFF_OUT)/amq_port/amq_port_%.lib: $(HANDOFF_OUT)/stamps/amq_port.md5
	@mkdir -p $(@D)
	cp $(filter %_$*.lib,$(arras_amq_PORT_LIBS)) $@

# The top's views, one corner a session, from the functional constraints
# handed on, without their port drivers, and with the hand-off's parasitics.
# The slow session also writes the abstract.
$(HANDOFF_OUT)/arras_amq/arras_amq_%.lib: $(HANDOFF_OUT)/stamps/arras_amq.md5 $(HANDOFF_OUT)/arras_amq/arras_amq_%.spef \
                                          $(HANDOFF_OUT)/arras_amq/arras_amq.func.sdc scripts/handoff_views.tcl $(FLOW_SETUP)
	@mkdir -p $(@D) $(HANDOFF_OUT)/logs
	@echo "arras_amq: views $*"
	@DESIGN=arras_amq STAGE=views_$* STAGE_INPUT=$(TOP_FINAL).odb VIEW_CORNER=$* VIEWS_DIR=$(@D) \
	  VIEW_SPEF=$(HANDOFF_OUT)/arras_amq/arras_amq_$*.spef RESULTS_DIR=$(HANDOFF_OUT)/work/arras_amq $(arras_amq_ENV) \
	  SDC_FILE=$(HANDOFF_OUT)/arras_amq/arras_amq.func.sdc \
	  $(PNR_RUN) scripts/handoff_views.tcl > $(HANDOFF_OUT)/logs/arras_amq_views_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_OUT)/logs/arras_amq_views_$*.log; echo "arras_amq views $* failed"; exit 1; }
	@test -s $@ || { echo "arras_amq views $* wrote no Liberty"; exit 1; }

$(HANDOFF_OUT)/arras_amq/arras_amq.lef: $(HANDOFF_OUT)/arras_amq/arras_amq_SS.lib
	@test -s $@ || { echo "arras_amq views SS wrote no abstract"; exit 1; }

.PRECIOUS: $(HANDOFF_OUT)/%.lib $(HANDOFF_OUT)/%.spef

# ----------------------------------------------------------------------------
# Read-back of every view by what consumes it
# ----------------------------------------------------------------------------

# Liberty of the level's macros at a corner: the kit's memories, and at the
# top the partition's view from the hand-off
handoff_macro_libs = $(if $(filter arras_amq,$(1)),$(HANDOFF_KIT_LIBS) $(HANDOFF_OUT)/amq_port/amq_port_$(2).lib)
handoff_macro_lefs = $(if $(filter arras_amq,$(1)),$(HANDOFF_KIT_LEFS) $(HANDOFF_OUT)/amq_port/amq_port.lef)

# Commands of the read-back. A file named without a folder is taken from the
# level's hand-off folder, so that a bad copy can stand in by its path.
handoff_file = $(if $(findstring /,$(2)),$(2),$(HANDOFF_OUT)/$(1)/$(2))

# $(call handoff_link_run,LEVEL,LEF,LIB,PIN LIST)
handoff_link_run = LEVEL=$(1) VIEW_LEF=$(call handoff_file,$(1),$(2)) VIEW_LIB=$(call handoff_file,$(1),$(3)) \
  PIN_LIST=$(4) $(PNR_RUN) scripts/handoff_link.tcl

# $(call handoff_pins_run,LEVEL,PIN LISTS)
handoff_pins_run = python3 -B scripts/handoff_pins.py --level $(1) --interface doc/interface.rst --pins $(2)

# $(call handoff_netlist_run,LEVEL,NETLIST,PIN LIST)
handoff_netlist_run = LEVEL=$(1) NETLIST=$(call handoff_file,$(1),$(2)) PIN_LIST=$(3) \
  MACRO_LEFS="$(call handoff_macro_lefs,$(1))" $(PNR_RUN) scripts/handoff_netlist.tcl

# $(call handoff_spef_run,LEVEL,CORNER,NETLIST,SPEF)
handoff_spef_run = LEVEL=$(1) CORNER=$(2) NETLIST=$(call handoff_file,$(1),$(3)) SPEF=$(call handoff_file,$(1),$(4)) \
  MACRO_LIBS="$(call handoff_macro_libs,$(1),$(2))" $(PNR_RUN) scripts/handoff_parasitics.tcl

# $(call handoff_gds_run,LEVEL,GDS,LEF); the top's GDS must hold the partition's layout
handoff_gds_run = python3 -B scripts/handoff_gds.py --level $(1) --gds $(call handoff_file,$(1),$(2)) \
  --lef $(call handoff_file,$(1),$(3)) \
  $(if $(filter arras_amq,$(1)),--block $(HANDOFF_PARTITION) $(HANDOFF_OUT)/$(HANDOFF_PARTITION)/$(HANDOFF_PARTITION).lef)

# $(call handoff_check_rules,LEVEL)
define handoff_check_rules
.PHONY: handoff-check-$(1)
handoff-check-$(1): $$(HANDOFF_$(1)_FILES) $(if $(filter arras_amq,$(1)),$$(HANDOFF_amq_port_FILES))
	@mkdir -p $(HANDOFF_CHECKS)/$(1)
	@echo "=== $(1): abstract and timing view of each corner linked as one instance"
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  $$(call handoff_cmd,$(HANDOFF_CHECKS)/$(1)/link_$$$$corner.log,\
	    $$(call handoff_link_run,$(1),$(1).lef,$(1)_$$$$corner.lib,$(HANDOFF_CHECKS)/$(1)/$(1)_$$$$corner.pins)) \
	    || status=1; \
	done; exit $$$$status
	@echo "=== $(1): pins of the views against the interface document"
	@$$(call handoff_cmd,$(HANDOFF_CHECKS)/$(1)/pins.log,\
	  $$(call handoff_pins_run,$(1),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/$(1)/$(1)_$(corner).pins)))
	@echo "=== $(1): netlist linked against the abstracts"
	@$$(call handoff_cmd,$(HANDOFF_CHECKS)/$(1)/netlist.log,\
	  $(if $(filter arras_amq,$(1)),UNLOADED_CELLS=fail) $$(call handoff_netlist_run,$(1),$(1).v,$(HANDOFF_CHECKS)/$(1)/$(1)_SS.pins))
	@echo "=== $(1): parasitics of each corner read onto the netlist"
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  signoff=$$$$(python3 -B scripts/handoff_inputs.py signoff-spef --signoff $(call signoff_dir,$(1)) --level $(1) \
	    --def $(call layout_dir,$(1))/final.def --corner $$$$corner); \
	  $$(call handoff_cmd,$(HANDOFF_CHECKS)/$(1)/parasitics_$$$$corner.log,\
	    SIGNOFF_SPEF=$$$$signoff $$(call handoff_spef_run,$(1),$$$$corner,$(1).v,$(1)_$$$$corner.spef)) || status=1; \
	done; exit $$$$status
	@echo "=== $(1): GDS against the abstract"
	@$$(call handoff_cmd,$(HANDOFF_CHECKS)/$(1)/gds.log,\
	  $$(call handoff_gds_run,$(1),$(1).gds,$(1).lef))
	@python3 -B scripts/handoff_inputs.py manifest --dir $(HANDOFF_OUT)/$(1) --level $(1)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_check_rules,$(level))))

# The partition's views must be the files that the top was built with
HANDOFF_SAME := $(HANDOFF_OUT)/amq_port/amq_port.lef $(arras_amq_PORT_LEF) \
                $(foreach corner,$(HANDOFF_CORNERS),\
                  $(HANDOFF_OUT)/amq_port/amq_port_$(corner).lib $(filter %_$(corner).lib,$(arras_amq_PORT_LIBS)))
handoff_same_run = python3 -B scripts/handoff_inputs.py same $(1)

.PHONY: handoff handoff-views-same
handoff-views-same: $(HANDOFF_amq_port_FILES)
	@echo "=== amq_port: hand-off views against those the top read"
	@$(call handoff_cmd,$(HANDOFF_CHECKS)/amq_port/same.log,$(call handoff_same_run,$(HANDOFF_SAME)))

handoff: handoff-check-amq_port handoff-check-arras_amq handoff-views-same
	@echo "hand-off of $(HANDOFF_LEVELS) in $(HANDOFF_OUT)"

# ----------------------------------------------------------------------------
# Read-back on bad copies
# ----------------------------------------------------------------------------

# Each read-back must fail on a copy with one fault: a pin renamed in the
# top's abstract and in its timing view, a cell of the partition's netlist
# renamed, one net left out of the partition's SPEF, a timing view that is
# not the one handed on, and the partition's GDS with its top cell renamed.
.PHONY: check-handoff-negative
check-handoff-negative: $(HANDOFF_arras_amq_FILES) $(HANDOFF_amq_port_FILES)
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)
	@python3 -B tests/cases/handoff/faults.py --out $(HANDOFF_CASES) \
	  --lef $(HANDOFF_OUT)/arras_amq/arras_amq.lef --lib $(HANDOFF_OUT)/arras_amq/arras_amq_SS.lib --pin db_ready \
	  --netlist $(HANDOFF_OUT)/amq_port/amq_port.v --cell DLLx1_ASAP7_75t_L \
	  --spef $(HANDOFF_OUT)/amq_port/amq_port_FF.spef --net 'ring_in_data[1]' \
	  --gds $(HANDOFF_OUT)/amq_port/amq_port.gds --top amq_port --top_netlist $(HANDOFF_OUT)/arras_amq/arras_amq.v
	@$(call handoff_expect,$(HANDOFF_CASES)/link_lef.log,\
	  $(call handoff_link_run,arras_amq,$(HANDOFF_CASES)/arras_amq.lef,arras_amq_SS.lib,$(HANDOFF_CASES)/bad_lef.pins),\
	  '^FAIL +1612 signal pins in the abstract. 1612 in the timing view; only in the abstract: db_ready_renamed; only in the timing view: db_ready$$')
	@$(call handoff_expect,$(HANDOFF_CASES)/link_lib.log,\
	  $(call handoff_link_run,arras_amq,arras_amq.lef,$(HANDOFF_CASES)/arras_amq_SS.lib,$(HANDOFF_CASES)/bad_lib.pins),\
	  '^FAIL +1612 signal pins .* only in the abstract: db_ready; only in the timing view: db_ready_renamed$$')
	@$(call handoff_expect,$(HANDOFF_CASES)/pins.log,\
	  $(call handoff_pins_run,arras_amq,$(HANDOFF_CASES)/bad_lef.pins),\
	  '^FAIL +lef of .*: 1 missing. such as ..db_ready..; 1 not in the interface tables. such as ..db_ready_renamed' \
	  '^ok +liberty of ')
	@$(call handoff_expect,$(HANDOFF_CASES)/netlist.log,\
	  $(call handoff_netlist_run,amq_port,$(HANDOFF_CASES)/amq_port.v,$(HANDOFF_CHECKS)/amq_port/amq_port_SS.pins),\
	  '^FAIL +link of .*amq_port.v' 'DLLx1_renamed')
	@$(call handoff_expect,$(HANDOFF_CASES)/unloaded.log,\
	  UNLOADED_CELLS=fail $(call handoff_netlist_run,arras_amq,$(HANDOFF_CASES)/unloaded_arras_amq.v,$(HANDOFF_CHECKS)/arras_amq/arras_amq_SS.pins),\
	  '^FAIL +1 cells whose outputs reach nothing. such as unloaded_buffer$$')
	@$(call handoff_expect,$(HANDOFF_CASES)/parasitics.log,\
	  SIGNOFF_SPEF=$(HANDOFF_OUT)/amq_port/amq_port_FF.spef \
	  $(call handoff_spef_run,amq_port,FF,amq_port.v,$(HANDOFF_CASES)/amq_port_FF.spef),\
	  '^FAIL +parasitics on every driven net: 1 without. such as .ring_in_data.1..' \
	  '^FAIL +equal to sign-off.s .* but for the date: differs from line')
	@$(call handoff_expect,$(HANDOFF_CASES)/same.log,\
	  $(call handoff_same_run,$(HANDOFF_CASES)/arras_amq_SS.lib $(HANDOFF_OUT)/arras_amq/arras_amq_SS.lib),\
	  '^FAIL +.*arras_amq_SS.lib is not .*arras_amq_SS.lib$$')
	@$(call handoff_expect,$(HANDOFF_CASES)/gds.log,\
	  $(call handoff_gds_run,amq_port,$(HANDOFF_CASES)/amq_port.gds,amq_port.lef),\
	  '^FAIL +top cells of the GDS: amq_port_renamed$$')
	@echo "each read-back of the hand-off failed on its bad copy, as it must"

# An ECO's sign-off record lists release 1.2's final DEF beside the ECO's.
# The hand-off must take the ECO's parasitics and IR figures from it, and
# none from a record whose ECO layout is not the one handed on.
.PHONY: check-handoff-records
check-handoff-records:
	@rm -rf $(HANDOFF_CASES)/records
	@python3 -B tests/cases/handoff/signoff_records.py --out $(HANDOFF_CASES)/records

# ----------------------------------------------------------------------------
# Hold reports
# ----------------------------------------------------------------------------

HANDOFF_HOLD_EXPORT := $(HANDOFF_HOLD)/export

# Timer of the hold sessions; any that runs OpenSTA's Tcl can stand in
HANDOFF_HOLD_RUN    ?= $(PNR_RUN)

# Final netlist and parasitics for the timing sessions. Each corner takes
# sign-off's parasitics where sign-off has read this layout, else the
# hand-off's, which are extracted the same way.
# $(call handoff_export_rules,LEVEL)
define handoff_export_rules
$(HANDOFF_HOLD_EXPORT)/$(1).export: $(HANDOFF_OUT)/$(1)/$(1).v $(HANDOFF_$(1)_SPEFS) scripts/handoff_inputs.py
	@mkdir -p $$(@D)
	@ln -sf $$(abspath $(HANDOFF_OUT)/$(1)/$(1).v) $$(@D)/$(1).v
	@sources=; for corner in $(HANDOFF_CORNERS); do \
	  spef=$$$$(python3 -B scripts/handoff_inputs.py signoff-spef --signoff $(call signoff_dir,$(1)) --level $(1) \
	    --def $(call layout_dir,$(1))/final.def --corner $$$$corner 2>/dev/null); \
	  if [ -n "$$$$spef" ]; then sources="$$$$sources $$$$corner:sign-off"; \
	  else spef=$(HANDOFF_OUT)/$(1)/$(1)_$$$$corner.spef; sources="$$$$sources $$$$corner:hand-off"; fi; \
	  ln -sf $$$$(realpath $$$$spef) $$(@D)/$(1).$$$$(echo $$$$corner | tr A-Z a-z).spef; \
	done; \
	printf '%-11s %s\n' level $(1) stage final def $(call layout_dir,$(1))/final.def \
	  parasitics "$$$${sources# }" tree yes > $$@
	@echo "$(1): parasitics by corner, $$$$(grep '^parasitics' $$@ | cut -c13-)"
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_export_rules,$(level))))

# One session for each level, mode and corner. The partition is timed
# alone, and the top flat with the partition's netlist and parasitics under
# each instance, as the flat timing check does.
# $(call handoff_hold_rules,LEVEL,MODE,CORNER)
define handoff_hold_rules
$(HANDOFF_HOLD)/$(1).$(2).$(3).hold.tsv: $(HANDOFF_HOLD_EXPORT)/$(1).export $(HANDOFF_OUT)/$(1)/$(1).func.sdc \
    $(if $(filter arras_amq,$(1)),$(HANDOFF_HOLD_EXPORT)/$(HANDOFF_PARTITION).export) \
    scripts/hold_report.tcl scripts/metrics_setup.tcl scripts/flat_spef.py
	@$$(call handoff_cmd,$(HANDOFF_HOLD)/logs/$(1).$(2).$(3).log,\
	  METRIC_LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC_FILE=$(HANDOFF_OUT)/$(1)/$(1).$(2).sdc \
	  $(if $(filter arras_amq,$(1)),PARTITION=$(HANDOFF_PARTITION) MACRO_LIBS="$(HANDOFF_KIT_LIBS)") \
	  EXPORT_DIR=$(HANDOFF_HOLD_EXPORT) REPORT_DIR=$(HANDOFF_HOLD) $(HANDOFF_HOLD_RUN) scripts/hold_report.tcl)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss tt ff,\
  $(eval $(call handoff_hold_rules,$(level),$(mode),$(corner))))))

# The top's sessions of one corner write the same joined SPEF, so the shift
# session waits for the functional one.
$(foreach corner,ss tt ff,$(eval $(HANDOFF_HOLD)/arras_amq.shift.$(corner).hold.tsv: \
  $(HANDOFF_HOLD)/arras_amq.func.$(corner).hold.tsv))

# Hold buffers of the final layout by interface and mode
# $(call handoff_buffer_rules,LEVEL)
define handoff_buffer_rules
$(HANDOFF_HOLD)/$(1).hold_buffers.tsv: $(HANDOFF_OUT)/stamps/$(1).md5 scripts/hold_buffers.tcl scripts/metrics_setup.tcl
	@mkdir -p $(HANDOFF_HOLD)
	@$$(call handoff_cmd,$(HANDOFF_HOLD)/$(1).hold_buffers.rpt,\
	  $$(METRICS_$(1)) HOLD_PREFIX=$$(METRICS_HOLD_PREFIX) HOLD_TABLE=$$@ $$(METRICS_OPENROAD) scripts/hold_buffers.tcl)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_buffer_rules,$(level))))

HANDOFF_HOLD_TABLES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss tt ff,\
                         $(HANDOFF_HOLD)/$(level).$(mode).$(corner).hold.tsv))) \
                       $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_HOLD)/$(level).hold_buffers.tsv)

# Tables for a run record, from the reports and the specification's budget
$(HANDOFF_HOLD)/hold_tables.rst: $(HANDOFF_HOLD_TABLES) scripts/hold_tables.py doc/specification.rst FORCE
	@python3 -B scripts/hold_tables.py --reports $(HANDOFF_HOLD) --specification doc/specification.rst \
	  --run "$(HANDOFF_RUN)" --out $@

.PHONY: hold-reports
hold-reports: $(HANDOFF_HOLD)/hold_tables.rst
	@echo "hold reports of $(HANDOFF_LEVELS) in $(HANDOFF_HOLD), tables in $<"

# A specification whose need for one interface differs from the hold-buffer
# check's must stop the tables.
.PHONY: check-hold-reports-negative
check-hold-reports-negative: $(HANDOFF_HOLD_TABLES)
	@mkdir -p $(HANDOFF_CASES)
	@sed 's/^\(top: macro inputs .*\) 73\.6$$/\1 73.7/' doc/specification.rst > $(HANDOFF_CASES)/specification.rst
	@! cmp -s doc/specification.rst $(HANDOFF_CASES)/specification.rst || { echo "the need of the macro inputs was not changed"; exit 1; }
	@$(call handoff_expect,$(HANDOFF_CASES)/hold_tables.log,\
	  python3 -B scripts/hold_tables.py --reports $(HANDOFF_HOLD) --specification $(HANDOFF_CASES)/specification.rst \
	    --run negative --out $(HANDOFF_CASES)/hold_tables.rst,\
	  "gives arras_amq 'macro inputs' 73.6 um2. the specification 73.7 um2")
	@echo "the hold tables stopped on a need that the check does not share, as they must"

# ----------------------------------------------------------------------------
# Generated tables of the integration notes
# ----------------------------------------------------------------------------

HANDOFF_NOTES := doc/integration.rst

# Pin order from each level's final DEF
.PHONY: pin-order
pin-order: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/stamps/$(level).md5)
	@python3 -B scripts/integration_tables.py --doc $(HANDOFF_NOTES) --run "$(HANDOFF_RUN)" --target pin-order \
	  --pin-order $(foreach level,$(HANDOFF_LEVELS),$(level)=$(call layout_dir,$(level))/final.def)

# Supply pins and IR drop, clock insertion from the hold reports' sessions,
# and the scan chains. The chain reports come with the scan stitch stage and
# the capture masks with make capture-mask, which the target checks, not runs.
# The layout stamps already hold the constraints, so a mask is current when
# it is not older than the layout it was read from.
HANDOFF_MASKS := $(foreach level,$(HANDOFF_LEVELS),$(level)=$(call layout_dir,$(level))/scan/capture_mask.txt)

.PHONY: integration-tables
integration-tables: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/stamps/$(level).md5) $(HANDOFF_HOLD_TABLES)
	@for chains in $(foreach level,$(HANDOFF_LEVELS),$(call chains_of,$(level))); do \
	  test -s $$chains || { echo "$$chains is missing"; exit 1; }; \
	done
	@for pair in $(foreach level,$(HANDOFF_LEVELS),$(call check_db,$(level)).odb=$(call layout_dir,$(level))/scan/capture_mask.txt); do \
	  layout=$${pair%%=*}; mask=$${pair#*=}; \
	  test -s $$mask || { echo "$$mask is missing: run make capture-mask"; exit 1; }; \
	  test ! $$layout -nt $$mask || { echo "$$mask is older than its layout: run make capture-mask"; exit 1; }; \
	done
	@python3 -B scripts/integration_tables.py --doc $(HANDOFF_NOTES) --run "$(HANDOFF_RUN)" --target integration-tables \
	  --supplies $(foreach level,$(HANDOFF_LEVELS),$(level)=$(call layout_dir,$(level))/final.def) \
	  --signoff $(foreach level,$(HANDOFF_LEVELS),$(level)=$(call signoff_dir,$(level))) \
	  --clocks $(HANDOFF_HOLD) \
	  --chains $(foreach level,$(HANDOFF_LEVELS),$(level)=$(call chains_of,$(level))) \
	  --masks $(HANDOFF_MASKS)
