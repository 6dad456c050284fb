# ============================================================================
# checks.mk  Scan shift simulation, capture mask and floorplan checks
# ============================================================================

# With an ECO of the top, the partition's own checks stay out: the partition
# is release 1.2's, and these checks write into its build folder.
CHECK_LEVELS      ?= $(if $(TOP_ECO),arras_amq,amq_port arras_amq)
CHECK_CELL_LEFS   := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_TOP_LEFS     = $(arras_amq_MEM_LEFS) $(arras_amq_PORT_LEF)
SCAN_FAULT_CHAIN  ?= 3

# The chain report is written by the scan stitch stage. ECO 1 adds no
# register, so its chains stay those of release 1.2's stage, and ECO 2's
# first stage writes its own.
$(BUILD)/%/scan/chains.txt: $(BUILD)/%/scan_stitch.odb
	@test -s $@ || { echo "$@ is missing: the scan stitch stage wrote no chain report"; exit 1; }

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# $(call scan_sim_rules,LEVEL,FOLDER,DATABASE,EXTRA ARGUMENTS,EXTRA PREREQUISITES)
define scan_sim_rules
$(2)/scan/netlist.v: $(3).odb scripts/write_netlist.tcl
	@mkdir -p $(2)/logs
	@NETLIST_DB=$$< NETLIST_OUT=$$@ $$(PNR_RUN) scripts/write_netlist.tcl > $(2)/logs/scan_netlist.log 2>&1 \
	  || { tail -20 $(2)/logs/scan_netlist.log; echo "netlist of $(1) failed"; exit 1; }

.PHONY: scan-sim-$(1) scan-sim-fault-$(1)
scan-sim-$(1): $(2)/scan/netlist.v $(call chains_of,$(1)) $(5)
	$$(if $$(SCAN_SIM_RUN),,$$(error SCAN_SIM_RUN is not set; the Makefile must include tools/scan.mk))
	@python3 -B scripts/scan_shift_sim.py --chains $(call chains_of,$(1)) --netlist $(2)/scan/netlist.v \
	  $(4) --out $(2)/scan/sim > $(2)/logs/scan_sim.log 2>&1 \
	  || { cat $(2)/logs/scan_sim.log; exit 1; }
	@$$(SCAN_SIM_RUN) -f $(2)/scan/sim/files.f scripts/scan_shift_tb.sv --top scan_shift_tb \
	  >> $(2)/logs/scan_sim.log 2>&1 \
	  || { tail -20 $(2)/logs/scan_sim.log; echo "scan shift of $(1) failed: $(2)/logs/scan_sim.log"; exit 1; }
	@grep '^scan chain' $(2)/logs/scan_sim.log
	@grep -Eq '^[1-9][0-9]* passed, 0 failed$$$$' $(2)/logs/scan_sim.log \
	  || { echo "scan shift of $(1) printed no result"; exit 1; }
	@echo "scan shift of $(1) passed"

# One chain cut in a copy of the netlist; the simulation must fail on that
# chain alone.
scan-sim-fault-$(1): $(2)/scan/netlist.v $(call chains_of,$(1)) $(5)
	$$(if $$(SCAN_SIM_RUN),,$$(error SCAN_SIM_RUN is not set; the Makefile must include tools/scan.mk))
	@python3 -B scripts/scan_shift_sim.py --chains $(call chains_of,$(1)) --netlist $(2)/scan/netlist.v \
	  $(4) --cut $(SCAN_FAULT_CHAIN) --out $(2)/scan/sim_fault > $(2)/logs/scan_sim_fault.log 2>&1 \
	  || { cat $(2)/logs/scan_sim_fault.log; exit 1; }
	@if $$(SCAN_SIM_RUN) -f $(2)/scan/sim_fault/files.f scripts/scan_shift_tb.sv --top scan_shift_tb \
	  >> $(2)/logs/scan_sim_fault.log 2>&1; then \
	  echo "scan shift of $(1) passed with chain $(SCAN_FAULT_CHAIN) cut"; exit 1; fi
	@grep -E '^cut:|FAILED|passed, ' $(2)/logs/scan_sim_fault.log
	@test "$$$$(grep -c FAILED $(2)/logs/scan_sim_fault.log)" = 1 \
	  && grep -q '^scan chain $(SCAN_FAULT_CHAIN): .*FAILED' $(2)/logs/scan_sim_fault.log \
	  || { echo "the cut of chain $(SCAN_FAULT_CHAIN) was not found alone"; exit 1; }
	@echo "scan shift of $(1) failed on the cut chain, as it must"
endef

$(eval $(call scan_sim_rules,amq_port,$(BUILD)/amq_port,$(amq_port_LAST),,))
$(eval $(call scan_sim_rules,arras_amq,$(TOP_DIR),$(TOP_CHECK_DB),\
  --partition-chains $(BUILD)/amq_port/scan/chains.txt --partition-netlist $(BUILD)/amq_port/scan/netlist.v \
  --macros $(sort $(wildcard model/macros/*.v)),\
  $(BUILD)/amq_port/scan/netlist.v $(BUILD)/amq_port/scan/chains.txt))

.PHONY: scan-sim scan-sim-fault
scan-sim: $(addprefix scan-sim-,$(CHECK_LEVELS))
scan-sim-fault: $(addprefix scan-sim-fault-,$(CHECK_LEVELS))

# ----------------------------------------------------------------------------
# Capture mask
# ----------------------------------------------------------------------------

# $(call capture_rules,LEVEL,FOLDER,DATABASE,LIBERTY OF ITS MACROS)
define capture_rules
$(2)/scan/capture_mask.txt: $(3).odb $(call func_sdc_of,$(1)) scripts/capture_endpoints.tcl
	@mkdir -p $(2)/logs
	@CAPTURE_DB=$$< CAPTURE_SDC=$(call func_sdc_of,$(1)) CAPTURE_LIBS="$(4)" CAPTURE_OUT=$$@ \
	  $$(PNR_RUN) scripts/capture_endpoints.tcl > $(2)/logs/capture_mask.log 2>&1 \
	  || { tail -20 $(2)/logs/capture_mask.log; echo "capture mask of $(1) failed"; exit 1; }
	@grep '^capture_endpoints:' $(2)/logs/capture_mask.log

.PHONY: capture-mask-$(1)
capture-mask-$(1): $(2)/scan/capture_mask.txt
endef

$(eval $(call capture_rules,amq_port,$(BUILD)/amq_port,$(amq_port_LAST),))
$(eval $(call capture_rules,arras_amq,$(TOP_DIR),$(TOP_CHECK_DB),$(arras_amq_MEM_LIBS) $(TOP_CAPTURE_LIBS)))

.PHONY: capture-mask
capture-mask: $(addprefix capture-mask-,$(CHECK_LEVELS))

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

CHECK_amq_port_ARGS  = --kind partition --floorplan-def $(BUILD)/amq_port/floorplan.def \
                       --scan-def $(BUILD)/amq_port/scan_swap.def --lef $(CHECK_CELL_LEFS)
CHECK_arras_amq_ARGS = --kind top --lef $(CHECK_CELL_LEFS) $(CHECK_TOP_LEFS)

# $(call check_floorplan_rules,LEVEL)
define check_floorplan_rules
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(call check_db,$(1)).odb $(call chains_of,$(1))
	python3 -B scripts/check_floorplan.py $$(CHECK_$(1)_ARGS) --settings flow/$(1)/settings.tcl \
	  --def $(call check_db,$(1)).def --chains $(call chains_of,$(1)) --notes doc/integration.rst
endef

$(foreach level,amq_port arras_amq,$(eval $(call check_floorplan_rules,$(level))))

.PHONY: check-floorplan
check-floorplan: $(addprefix check-floorplan-,$(CHECK_LEVELS))

# The partition's check on known faults: signals up to M7 in the settings, a
# west pin moved east, and a lockup latch left out of a chain.
CHECK_FAULTS := $(BUILD)/amq_port/scan/faults

.PHONY: check-floorplan-negative
check-floorplan-negative: $(amq_port_LAST).odb $(BUILD)/amq_port/scan/chains.txt
	@mkdir -p $(CHECK_FAULTS)
	@python3 -B tests/cases/check_floorplan/faults.py --def $(amq_port_LAST).def --chains $(BUILD)/amq_port/scan/chains.txt \
	  --out-def $(CHECK_FAULTS)/placed.def --out-chains $(CHECK_FAULTS)/chains.txt
	@if python3 -B scripts/check_floorplan.py $(CHECK_amq_port_ARGS) \
	  --settings tests/cases/check_floorplan/amq_port_settings.tcl --def $(CHECK_FAULTS)/placed.def \
	  --chains $(CHECK_FAULTS)/chains.txt --notes doc/integration.rst > $(CHECK_FAULTS)/check.log 2>&1; then \
	  cat $(CHECK_FAULTS)/check.log; echo "the floorplan check passed on known faults"; exit 1; fi
	@cat $(CHECK_FAULTS)/check.log
	@for item in routing_layer_settings pin_sides scan_chains; do \
	  grep -q "^FAIL  $$item " $(CHECK_FAULTS)/check.log || { echo "the fault in $$item was not found"; exit 1; }; \
	done
	@echo "the floorplan check failed on each known fault, as it must"
