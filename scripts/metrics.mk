# ============================================================================
# metrics.mk  Hold buffers, SLVT, clock trees, flat timing and channels
# ============================================================================

METRICS_OUT         := $(BUILD)/metrics$(OWN_SUFFIX)
METRICS_CASES       := tests/cases/metrics
METRICS_LEVELS      ?= amq_port arras_amq
METRICS_MODES       ?= func shift
METRICS_THREADS     ?= 2

# Stage that builds the clock trees and first repairs hold, and the stage
# whose netlist the partition's floorplan was sized for
METRICS_TREE_STAGE  ?= cts
METRICS_START_STAGE ?= scan_swap

# Prefix that the router's hold repair gives its buffers
METRICS_HOLD_PREFIX ?= hold

METRICS_OPENROAD     = openroad -threads $(METRICS_THREADS) -no_init -no_splash -exit
METRICS_STA          = sta -no_init -exit

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# The top's folder, databases and tree stage are those of scripts/top_layout.mk.
METRICS_amq_port     = METRIC_LEVEL=amq_port LAYOUT_DIR=$(BUILD)/amq_port \
                       LAYOUT_STAGES="$(call layout_stages,amq_port)" TREE_STAGE=$(METRICS_TREE_STAGE)
METRICS_arras_amq    = METRIC_LEVEL=arras_amq LAYOUT_DIR=$(TOP_DIR) \
                       LAYOUT_STAGES="$(TOP_STAGES)" TREE_STAGE=$(TOP_TREE_STAGE) \
                       MACRO_LEFS="$(arras_amq_MEM_LEFS) $(arras_amq_PORT_LEF)" MACRO_LIBS="$(arras_amq_MEM_LIBS)"

# Lines of the tools that make leaves out of what it prints; the logs keep them
METRICS_NOISE       := ^\[(INFO|WARNING) |^Warning [0-9]+: |^(OpenSTA|License|This program|This is free|under certain)|^  [^ ]+$$

# $(call metrics_cmd,LOG,COMMAND): one shell command that runs a script,
# keeps its log, prints the script's own lines and passes on its status
metrics_cmd = mkdir -p $(dir $(1)) && { $(2) > $(1) 2>&1; status=$$?; grep -v -E '$(METRICS_NOISE)' $(1); test $$status = 0; }

# $(call metrics_top_sdc,MODE): a shell command that prints the top's
# constraints of a mode as its sign-off configuration names them
metrics_top_sdc = python3 -B scripts/handoff_inputs.py mode-sdc --config $(TOP_CONFIG) \
  --define floorplan=$(TOP_FLOORPLAN) --mode $(1)

# $(call metrics_expect,LOG,COMMAND,PATTERNS): the command must fail, and its
# log must hold a line for each pattern
metrics_expect = mkdir -p $(dir $(1)) && { if $(2) > $(1) 2>&1; then grep -v -E '$(METRICS_NOISE)' $(1); \
  echo "passed on a bad input: $(1)"; exit 1; fi; grep -v -E '$(METRICS_NOISE)' $(1); \
  for pattern in $(3); do grep -q -E "$$pattern" $(1) || { echo "no line matches '$$pattern' in $(1)"; exit 1; }; done; }

# ----------------------------------------------------------------------------
# Netlist and parasitics of each level's latest layout
# ----------------------------------------------------------------------------

# The stamp holds the checksums of every stage's DEF, so the export runs
# again whenever a later stage appears or an earlier one is redone.
define metrics_export_rules
$(METRICS_OUT)/stamps/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(foreach stage,$(call layout_stages,$(1)),$(call layout_dir,$(1))/$(stage).def) 2>/dev/null; \
	  md5sum scripts/export_level.tcl scripts/metrics_setup.tcl; echo '$(METRICS_$(1))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(METRICS_OUT)/export/$(1).export: $(METRICS_OUT)/stamps/$(1).md5
	@rm -f $$@
	@echo "export of $(1)"
	@$$(call metrics_cmd,$(METRICS_OUT)/logs/export_$(1).log,\
	  $(METRICS_$(1)) EXPORT_DIR=$(METRICS_OUT)/export $(METRICS_OPENROAD) scripts/export_level.tcl)
endef

$(foreach level,amq_port arras_amq,$(eval $(call metrics_export_rules,$(level))))

METRICS_EXPORTS := $(METRICS_OUT)/export/amq_port.export $(METRICS_OUT)/export/arras_amq.export

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

.PHONY: check-hold-buffers check-hold-buffers-negative
check-hold-buffers:
	@status=0; for level in $(METRICS_LEVELS); do \
	  case $$level in \
	    amq_port)  $(call metrics_cmd,$(METRICS_OUT)/logs/hold_buffers_amq_port.log,\
	                 $(METRICS_amq_port) HOLD_PREFIX=$(METRICS_HOLD_PREFIX) $(METRICS_OPENROAD) scripts/hold_buffers.tcl) || status=1 ;; \
	    arras_amq) $(call metrics_cmd,$(METRICS_OUT)/logs/hold_buffers_arras_amq.log,\
	                 $(METRICS_arras_amq) HOLD_PREFIX=$(METRICS_HOLD_PREFIX) $(METRICS_OPENROAD) scripts/hold_buffers.tcl) || status=1 ;; \
	    *)         echo "no level $$level"; status=1 ;; \
	  esac; \
	done; exit $$status

# Five hold buffers on the partition's interfaces in a layout of two flops,
# two of them on shift paths (scan_in and the scan pair)
check-hold-buffers-negative:
	@$(call metrics_expect,$(METRICS_OUT)/logs/hold_buffers_negative.log,\
	  METRIC_LEVEL=amq_port LAYOUT_DIR=$(METRICS_CASES)/hold_buffers LAYOUT_STAGES="place cts" TREE_STAGE=cts \
	  HOLD_PREFIX=hold $(METRICS_OPENROAD) scripts/hold_buffers.tcl,\
	  '^FAIL +hold-buffer share 33.33%' '^stream inputs +2 ' '^word_ready. ring_in. scan_in +1 ' \
	  '^scan shift pairs +1 ' '^internal +1 ' '^func +3 buffers' '^shift +2 buffers')
	@echo "the hold-buffer check failed on its bad input, as it must"

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

.PHONY: check-vt-share check-vt-share-negative
check-vt-share:
	@status=0; for level in $(METRICS_LEVELS); do \
	  case $$level in \
	    amq_port)  $(call metrics_cmd,$(METRICS_OUT)/logs/vt_share_amq_port.log,\
	                 $(METRICS_amq_port) $(METRICS_OPENROAD) scripts/vt_share.tcl) || status=1 ;; \
	    arras_amq) $(call metrics_cmd,$(METRICS_OUT)/logs/vt_share_arras_amq.log,\
	                 $(METRICS_arras_amq) $(METRICS_OPENROAD) scripts/vt_share.tcl) || status=1 ;; \
	    *)         echo "no level $$level"; status=1 ;; \
	  esac; \
	done; exit $$status

# Four SLVT cells of five, beside taps, fill, decap and an unplaced cell
check-vt-share-negative:
	@$(call metrics_expect,$(METRICS_OUT)/logs/vt_share_negative.log,\
	  METRIC_LEVEL=amq_port LAYOUT_DIR=$(METRICS_CASES)/vt_share LAYOUT_STAGES=place $(METRICS_OPENROAD) scripts/vt_share.tcl,\
	  '^counted +5 placed standard cells .5 taps. fill and decap. and 1 unplaced' '^FAIL +SLVT share 80.0%')
	@echo "the SLVT check failed on its bad input, as it must"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The partition alone, then the top flat with the partition under it
.PHONY: check-clock-tree check-clock-tree-negative
check-clock-tree: $(METRICS_EXPORTS)
	@status=0; for mode in $(METRICS_MODES); do \
	  $(call metrics_cmd,$(METRICS_OUT)/logs/clock_tree_amq_port_$$mode.log,\
	    METRIC_LEVEL=amq_port MODE=$$mode SDC_FILE=constraints/amq_port.$$mode.sdc \
	    EXPORT_DIR=$(METRICS_OUT)/export $(METRICS_STA) scripts/clock_tree.tcl) || status=1; \
	  sdc=$$($(call metrics_top_sdc,$$mode)) || { status=1; continue; }; \
	  $(call metrics_cmd,$(METRICS_OUT)/logs/clock_tree_arras_amq_$$mode.log,\
	    METRIC_LEVEL=arras_amq PARTITION=amq_port MODE=$$mode SDC_FILE=$$sdc \
	    MACRO_LIBS="$(arras_amq_MEM_LIBS)" EXPORT_DIR=$(METRICS_OUT)/export $(METRICS_STA) scripts/clock_tree.tcl) || status=1; \
	done; exit $$status

# A partition with one port_clk branch and one ring_clk branch ten buffers
# late and a clock-path transition limit that no buffer meets. Its parasitics
# cover one net, so the annotation check must fail too.
check-clock-tree-negative:
	@rm -rf $(METRICS_OUT)/cases/clock_tree && mkdir -p $(METRICS_OUT)/cases/clock_tree
	@cp $(METRICS_CASES)/clock_tree/amq_port.v $(METRICS_CASES)/clock_tree/amq_port.export $(METRICS_OUT)/cases/clock_tree/
	@for corner in ss tt ff; do cp $(METRICS_CASES)/clock_tree/amq_port.spef $(METRICS_OUT)/cases/clock_tree/amq_port.$$corner.spef; done
	@$(call metrics_expect,$(METRICS_OUT)/logs/clock_tree_negative.log,\
	  METRIC_LEVEL=amq_port MODE=func SDC_FILE=$(METRICS_CASES)/clock_tree/amq_port.sdc \
	  EXPORT_DIR=$(METRICS_OUT)/cases/clock_tree $(METRICS_STA) scripts/clock_tree.tcl,\
	  '^FAIL +parasitics on every driven net' '^FAIL +port_clk skew .* at ss. most 80 ps' \
	  '^FAIL +ring_clk skew .* at ss. most 80 ps' '^FAIL +clock slew at ss: 20 pins over')
	@echo "the clock tree check failed on its bad input, as it must"

# The top's own export with the wire of bank 7's hung clock net at twenty
# times its resistance. That pin's edge must break the clock-path limit.
METRICS_SLOW_HANG_PIN := u_payload_store.gen_bank[7].u_bank.u_ram:clk

.PHONY: check-clock-tree-slow-hang
check-clock-tree-slow-hang: $(METRICS_EXPORTS)
	@rm -rf $(METRICS_OUT)/cases/slow_hang
	@python3 -B $(METRICS_CASES)/clock_tree/slow_hang.py --export $(METRICS_OUT)/export --out $(METRICS_OUT)/cases/slow_hang \
	  --level arras_amq --partition amq_port --pin '$(METRICS_SLOW_HANG_PIN)' --factor 20
	@$(call metrics_expect,$(METRICS_OUT)/logs/clock_tree_slow_hang.log,\
	  METRIC_LEVEL=arras_amq PARTITION=amq_port MODE=func SDC_FILE=constraints/arras_amq.func.sdc \
	  MACRO_LIBS="$(arras_amq_MEM_LIBS)" EXPORT_DIR=$(METRICS_OUT)/cases/slow_hang $(METRICS_STA) scripts/clock_tree.tcl,\
	  '^FAIL +clock slew at ss: [0-9]+ pins over the clock-path limit' \
	  '^clock slew +ss worst [0-9.]+ ps at u_payload_store.gen_bank.7..u_bank.u_ram/clk')
	@echo "the clock tree check failed on the layout with one slow hang, as it must"

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The functional port stream budgets must count from the mean arrival at
# the partition's port registers within this figure at every corner. The
# released constraints count them from the partition's clock pin, and must
# stay as they are, so there the offset is reported, not judged. In the
# shift mode they count from scan_clk's mean over both levels.
METRICS_PORT_REFERENCE_PS ?= 2
METRICS_RELEASED_SDC      := constraints/arras_amq.func.sdc

.PHONY: check-flat-timing check-flat-timing-negative check-flat-timing-reference-negative
check-flat-timing: $(METRICS_EXPORTS)
	@status=0; for mode in $(METRICS_MODES); do \
	  sdc=$$($(call metrics_top_sdc,$$mode)) || { status=1; continue; }; \
	  reference=$$(test $$mode = func -a $$sdc != $(METRICS_RELEASED_SDC) && echo $(METRICS_PORT_REFERENCE_PS)); \
	  $(call metrics_cmd,$(METRICS_OUT)/logs/flat_timing_$$mode.log,\
	    METRIC_LEVEL=arras_amq PARTITION=amq_port MODE=$$mode SDC_FILE=$$sdc PORT_REFERENCE_PS=$$reference \
	    MACRO_LIBS="$(arras_amq_MEM_LIBS)" EXPORT_DIR=$(METRICS_OUT)/export REPORT_DIR=$(METRICS_OUT)/flat \
	    $(METRICS_STA) scripts/flat_timing.tcl) || status=1; \
	done; exit $$status

# A top register feeding a partition register whose clock is eight buffers
# late. Its parasitics are written by hand for the joined net alone, so the
# annotation check must fail too.
check-flat-timing-negative:
	@rm -rf $(METRICS_OUT)/cases/flat_timing && mkdir -p $(METRICS_OUT)/cases/flat_timing
	@for level in arras_amq amq_port; do \
	  cp $(METRICS_CASES)/flat_timing/$$level.v $(METRICS_CASES)/flat_timing/$$level.export $(METRICS_OUT)/cases/flat_timing/; \
	  for corner in ss tt ff; do \
	    cp $(METRICS_CASES)/flat_timing/$$level.spef $(METRICS_OUT)/cases/flat_timing/$$level.$$corner.spef; \
	  done; \
	done
	@$(call metrics_expect,$(METRICS_OUT)/logs/flat_timing_negative.log,\
	  METRIC_LEVEL=arras_amq PARTITION=amq_port MODE=func SDC_FILE=$(METRICS_CASES)/flat_timing/arras_amq.sdc \
	  EXPORT_DIR=$(METRICS_OUT)/cases/flat_timing REPORT_DIR=$(METRICS_OUT)/cases/flat_timing/reports \
	  $(METRICS_STA) scripts/flat_timing.tcl,\
	  '^flat +arras_amq with amq_port as u_port0' '^FAIL +parasitics on every driven net: 12 without' \
	  '^FAIL +hold at ss: worst slack -')
	@echo "the flat timing check failed on its bad input, as it must"

# A partition stand-in whose port registers sit four buffers behind its
# clock pin, with the budgets counted from that pin as the released
# constraints count them
check-flat-timing-reference-negative:
	@rm -rf $(METRICS_OUT)/cases/port_reference && mkdir -p $(METRICS_OUT)/cases/port_reference
	@for level in arras_amq amq_port; do \
	  cp $(METRICS_CASES)/port_reference/$$level.v $(METRICS_CASES)/port_reference/$$level.export \
	    $(METRICS_OUT)/cases/port_reference/; \
	  for corner in ss tt ff; do \
	    cp $(METRICS_CASES)/port_reference/$$level.spef $(METRICS_OUT)/cases/port_reference/$$level.$$corner.spef; \
	  done; \
	done
	@$(call metrics_expect,$(METRICS_OUT)/logs/flat_timing_reference_negative.log,\
	  METRIC_LEVEL=arras_amq PARTITION=amq_port MODE=func SDC_FILE=$(METRICS_CASES)/port_reference/arras_amq.sdc \
	  PORT_REFERENCE_PS=$(METRICS_PORT_REFERENCE_PS) EXPORT_DIR=$(METRICS_OUT)/cases/port_reference \
	  REPORT_DIR=$(METRICS_OUT)/cases/port_reference/reports $(METRICS_STA) scripts/flat_timing.tcl,\
	  '^port_clk0 +ss +2 ' '^FAIL +port_clk0 reference of 2 ports such as port0_axis_tvalid lies -[0-9.]+ ps from the mean arrival at its registers at ss')
	@echo "the flat timing check failed on budgets counted from the partition's pin, as it must"

# ----------------------------------------------------------------------------
# Partition insertion in ECO 2's constraints
# ----------------------------------------------------------------------------

# Where ECO 2's constraints read a partition as its timing view, its port
# registers' mean arrival is the arrival at its clock pin plus the insertion
# table in the constraints. The table is the mean arrival at the registers,
# both levels flat, less the arrival at the pin, partitions as views, on the
# top's latest layout. The insertion follows the slew that the top's tree
# gives the pin, so it is measured in the top and not on the partition
# alone, whose own constraints drive its clock pin from a weaker cell.
PORT_INSERTION_SDC   := constraints/arras_amq_eco2.func.sdc
PORT_INSERTION_OUT   := $(METRICS_OUT)/port_insertion
PORT_INSERTION_PS    ?= 1.0
PORT_INSERTION_FILES := $(PORT_INSERTION_OUT)/flat.txt $(PORT_INSERTION_OUT)/views.txt

# $(call port_insertion_run,VIEW): one session of scripts/port_insertion.tcl
port_insertion_run = sdc=$$($(call metrics_top_sdc,func)) && \
  $(call metrics_cmd,$(METRICS_OUT)/logs/port_insertion_$(1).log,\
    PORT_VIEW=$(1) METRIC_LEVEL=arras_amq PARTITION=amq_port SDC_FILE=$$sdc MACRO_LIBS="$(arras_amq_MEM_LIBS)" \
    PARTITION_VIEWS=$(arras_amq_PORT_VIEWS) EXPORT_DIR=$(METRICS_OUT)/export OUTPUT=$(PORT_INSERTION_OUT)/$(1).txt \
    $(METRICS_STA) scripts/port_insertion.tcl)

$(PORT_INSERTION_OUT)/%.txt: $(METRICS_EXPORTS) scripts/port_insertion.tcl scripts/metrics_setup.tcl
	@mkdir -p $(@D)
	@$(call port_insertion_run,$*)

# $(call port_insertion_table,MODE,SDC)
port_insertion_table = python3 -B scripts/port_insertion.py $(1) --sdc $(2) --flat $(PORT_INSERTION_OUT)/flat.txt \
  --views $(PORT_INSERTION_OUT)/views.txt --layout "$$(grep '^def' $(METRICS_OUT)/export/arras_amq.export | cut -c13-)" \
  --tolerance $(PORT_INSERTION_PS)

.PHONY: port-insertion check-port-insertion check-port-insertion-negative
port-insertion: $(PORT_INSERTION_FILES)
	@$(call port_insertion_table,write,$(PORT_INSERTION_SDC))

check-port-insertion: $(PORT_INSERTION_FILES)
	@$(call port_insertion_table,check,$(PORT_INSERTION_SDC))

# The constraints with the slow corner's figure 2 ps high
PORT_INSERTION_CASE := $(METRICS_OUT)/cases/port_insertion/$(notdir $(PORT_INSERTION_SDC))

check-port-insertion-negative: $(PORT_INSERTION_FILES)
	@mkdir -p $(dir $(PORT_INSERTION_CASE))
	@awk '/^set partition_insertion [{]SS / { $$4 = sprintf("%.1f", $$4 + 2) } { print }' $(PORT_INSERTION_SDC) \
	  > $(PORT_INSERTION_CASE)
	@! cmp -s $(PORT_INSERTION_SDC) $(PORT_INSERTION_CASE) || { echo "the slow figure was not changed"; exit 1; }
	@$(call metrics_expect,$(METRICS_OUT)/logs/port_insertion_negative.log,\
	  $(call port_insertion_table,check,$(PORT_INSERTION_CASE)),\
	  '^FAIL +u_port0 at SS: the table puts the port registers [0-9.]+ ps from their mean arrival' 'port insertion: FAIL')
	@echo "the insertion check failed on a table 2 ps high, as it must"

# ----------------------------------------------------------------------------
# Channels and starting utilization
# ----------------------------------------------------------------------------

METRICS_CHANNELS = PARTITION=amq_port PARTITION_DIR=$(BUILD)/amq_port START_STAGE=$(METRICS_START_STAGE) \
                   LAYOUT_DIR=$(TOP_DIR) LAYOUT_STAGES="$(TOP_STAGES)" \
                   MACRO_LEFS="$(arras_amq_MEM_LEFS) $(arras_amq_PORT_LEF)"

.PHONY: check-channels check-channels-negative
check-channels:
	@$(call metrics_cmd,$(METRICS_OUT)/logs/channels.log,$(METRICS_CHANNELS) $(METRICS_OPENROAD) scripts/channels.tcl)

# A partition filled to half its core, placed twice with 15 um between
check-channels-negative:
	@$(call metrics_expect,$(METRICS_OUT)/logs/channels_negative.log,\
	  PARTITION=amq_port PARTITION_DIR=$(METRICS_CASES)/channels START_STAGE=scan_swap \
	  LAYOUT_DIR=$(METRICS_CASES)/channels LAYOUT_STAGES=final MACRO_LEFS=$(METRICS_CASES)/channels/amq_port.lef \
	  $(METRICS_OPENROAD) scripts/channels.tcl,\
	  '^FAIL +starting utilization 50.0%' '^ok +abstract of amq_port' '^FAIL +channel u_port0 to u_port1 15.000 um')
	@echo "the channel check failed on its bad input, as it must"

# ----------------------------------------------------------------------------
# Hung clock pins
# ----------------------------------------------------------------------------

# Arrival at each hung clock pin of the top on sign-off's extraction, one
# corner a session, against the tree stage's estimate. A report for the run
# records; the clock tree check judges skew and slew. An ECO keeps release
# 1.2's clock trees, so the estimates are always release 1.2's.
METRICS_HUNG_SPEF      := $(TOP_SIGNOFF)/parasitics
METRICS_HUNG_ESTIMATES := $(BUILD)/arras_amq/reports/cts.hangs

.PHONY: hung-pins
hung-pins: $(TOP_FINAL).odb
	@test -d $(METRICS_HUNG_SPEF) \
	  || { echo "hung-pins: $(METRICS_HUNG_SPEF) is missing: run signoff run $(TOP_CONFIG) first"; exit 1; }
	@mkdir -p $(METRICS_OUT)/hung_pins $(METRICS_OUT)/logs
	@status=0; for corner in SS TT FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  $(call metrics_cmd,$(METRICS_OUT)/logs/hung_pins_$$lower.log,\
	    DESIGN=arras_amq STAGE=hung_pins RESULTS_DIR=$(METRICS_OUT)/hung_pins $(arras_amq_ENV) VIEW_CORNER=$$lower \
	    LAYOUT=$(TOP_FINAL).odb SPEF=$(METRICS_HUNG_SPEF)/$$corner.spef \
	    ESTIMATES=$(METRICS_HUNG_ESTIMATES) OUTPUT=$(METRICS_OUT)/hung_pins/$$lower.txt \
	    $(PNR_RUN) scripts/hung_pins.tcl) || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# All of them
# ----------------------------------------------------------------------------

.PHONY: check-metrics check-metrics-negative
check-metrics: check-hold-buffers check-vt-share check-clock-tree check-flat-timing check-channels check-port-insertion

check-metrics-negative: check-hold-buffers-negative check-vt-share-negative check-clock-tree-negative \
                        check-clock-tree-slow-hang check-flat-timing-negative check-flat-timing-reference-negative \
                        check-channels-negative check-port-insertion-negative
