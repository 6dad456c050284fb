# ============================================================================
# eqcheck.mk  Equivalence of the flow's netlists with the RTL
# ============================================================================

EQUIV_OUT      := $(BUILD)/checks/eqcheck
EQUIV_JOB      := tools/eqcheck_job.tcl
EQUIV_NETLIST  := flow/common/write_netlist.tcl
EQUIV_BUDGET_S ?= 600
EQUIV_COMMAND   = tclsh $(EQUIV_JOB) -checker "$(EQUIV_RUN)" -threads $(THREADS) -budget $(EQUIV_BUDGET_S)

# ----------------------------------------------------------------------------
# Partition: last netlist of the CI flow, scan inserted
# ----------------------------------------------------------------------------

amq_port_EQUIV_STAGE ?= $(lastword $(amq_port_STAGES))
amq_port_EQUIV_V     := $(EQUIV_OUT)/amq_port/$(amq_port_EQUIV_STAGE).v

# The stage database holds no Verilog, so the netlist is written from it
$(amq_port_EQUIV_V): $(BUILD)/amq_port/$(amq_port_EQUIV_STAGE).odb $(EQUIV_NETLIST)
	@mkdir -p $(@D)
	@STAGE_INPUT=$< NETLIST_OUT=$@ $(PNR_RUN) $(EQUIV_NETLIST) > $(@D)/write_netlist.log 2>&1 \
	  || { tail -20 $(@D)/write_netlist.log; echo "netlist of $< not written"; rm -f $@; exit 1; }

# scan_en is held at 0 and the scan outputs are taken off both sides
amq_port_EQUIV_WORDS = -top amq_port -rtl "$(amq_port_RTL)" -netlist $(amq_port_EQUIV_V) \
  -hints $(BUILD)/amq_port/synth_stages -clocks "core_clk port_clk ring_clk" \
  -constants "scan_en=0" -remove_ports "scan_out"

.PHONY: eqcheck-amq_port eqcheck-amq_port-bad
eqcheck-amq_port: $(amq_port_EQUIV_V) $(amq_port_RTL) $(EQUIV_JOB)
	@echo "equivalence of amq_port ($(amq_port_EQUIV_STAGE)) with its RTL"
	@$(EQUIV_COMMAND) $(amq_port_EQUIV_WORDS) -work $(EQUIV_OUT)/amq_port/run

# Negative test: one gate of a copy changed, which must be found
eqcheck-amq_port-bad: $(amq_port_EQUIV_V) $(amq_port_RTL) $(EQUIV_JOB)
	@echo "equivalence of amq_port with one gate changed, expected to differ"
	@$(EQUIV_COMMAND) $(amq_port_EQUIV_WORDS) -work $(EQUIV_OUT)/amq_port/bad -mutate 1 -expect different

# ----------------------------------------------------------------------------
# Top: synthesized netlist, partitions as black boxes
# ----------------------------------------------------------------------------

arras_amq_EQUIV_WORDS = -top arras_amq -rtl "$(arras_amq_RTL)" -netlist $(BUILD)/arras_amq/synth.v \
  -hints $(BUILD)/arras_amq/synth_stages -blackboxes amq_port -box_libs "$(arras_amq_MEM_LIBS)" \
  -clocks "core_clk port_clk0 port_clk1 port_clk2 port_clk3 ring_clk scan_clk"

.PHONY: eqcheck-arras_amq
eqcheck-arras_amq: $(BUILD)/arras_amq/synth.v $(arras_amq_RTL) $(EQUIV_JOB)
	@echo "equivalence of arras_amq (synthesis, amq_port boxed) with its RTL"
	@$(EQUIV_COMMAND) $(arras_amq_EQUIV_WORDS) -work $(EQUIV_OUT)/arras_amq/run

# ----------------------------------------------------------------------------
# ECO 1: patched synthesis, and the ECO's routed netlist
# ----------------------------------------------------------------------------

# The routed netlist holds scan, so scan_en and test_mode are held at 0 and
# the scan outputs are taken off. u_port0's scan_in is fed by the top's own
# chain segments there and by the scan_in port in the RTL. The partition
# reads it only while scan_en is 1, as its own check proves, so both sides
# tie it to 0, as sign-off holds it.
arras_amq_eco1_EQUIV_WORDS = -top arras_amq -rtl "$(ECO_RTL)" -blackboxes amq_port -box_libs "$(arras_amq_MEM_LIBS)" \
  -clocks "core_clk port_clk0 port_clk1 port_clk2 port_clk3 ring_clk scan_clk"

.PHONY: eqcheck-arras_amq-eco1-synth eqcheck-arras_amq-eco1
eqcheck-arras_amq-eco1-synth: $(ECO_TOP)/synth.v $(ECO_SRC)/applied.md5 $(EQUIV_JOB)
	@echo "equivalence of ECO 1's synthesis (amq_port boxed) with the patched RTL"
	@$(EQUIV_COMMAND) $(arras_amq_eco1_EQUIV_WORDS) -netlist $(ECO_TOP)/synth.v -hints $(ECO_TOP)/synth_stages \
	  -work $(EQUIV_OUT)/arras_amq_eco1/synth

# The routed netlist is compared with the patched synthesis, register by
# register, and the synthesis with the RTL by the target above.
eqcheck-arras_amq-eco1: $(ECO_TOP)/final.v $(ECO_TOP)/synth.v $(ECO_SRC)/applied.md5 $(EQUIV_JOB)
	@echo "equivalence of ECO 1's routed netlist (amq_port boxed) with the patched synthesis"
	@$(EQUIV_COMMAND) $(arras_amq_eco1_EQUIV_WORDS) -netlist $(ECO_TOP)/final.v -golden $(ECO_TOP)/synth.v \
	  -constants "scan_en=0 test_mode=0" -remove_ports "scan_out" -tie_pins "u_port0/scan_in" \
	  -work $(EQUIV_OUT)/arras_amq_eco1/final

# ----------------------------------------------------------------------------
# ECO 2: patched synthesis, and the ECO's routed netlist
# ----------------------------------------------------------------------------

# As for ECO 1. ECO 2's new flops sit on the chains, which scan_en at 0
# leaves out of the compare.
arras_amq_eco2_EQUIV_WORDS = -top arras_amq -rtl "$(ECO2_RTL)" -blackboxes amq_port -box_libs "$(arras_amq_MEM_LIBS)" \
  -clocks "core_clk port_clk0 port_clk1 port_clk2 port_clk3 ring_clk scan_clk"

.PHONY: eqcheck-arras_amq-eco2-synth eqcheck-arras_amq-eco2
eqcheck-arras_amq-eco2-synth: $(ECO2_TOP)/synth.v $(ECO2_SRC)/applied.md5 $(EQUIV_JOB)
	@echo "equivalence of ECO 2's synthesis (amq_port boxed) with the patched RTL"
	@$(EQUIV_COMMAND) $(arras_amq_eco2_EQUIV_WORDS) -netlist $(ECO2_TOP)/synth.v -hints $(ECO2_TOP)/synth_stages \
	  -work $(EQUIV_OUT)/arras_amq_eco2/synth

eqcheck-arras_amq-eco2: $(ECO2_TOP)/final.v $(ECO2_TOP)/synth.v $(ECO2_SRC)/applied.md5 $(EQUIV_JOB)
	@echo "equivalence of ECO 2's routed netlist (amq_port boxed) with the patched synthesis"
	@$(EQUIV_COMMAND) $(arras_amq_eco2_EQUIV_WORDS) -netlist $(ECO2_TOP)/final.v -golden $(ECO2_TOP)/synth.v \
	  -constants "scan_en=0 test_mode=0" -remove_ports "scan_out" -tie_pins "u_port0/scan_in" \
	  -work $(EQUIV_OUT)/arras_amq_eco2/final
