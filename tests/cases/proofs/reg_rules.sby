# ============================================================================
# reg_rules.sby  Register ring rules at the partition's ring ports
# ============================================================================

# frame, value, time: IC3 on the whole model, unbounded, one group of checks
# each (see the harness's CHECKS). reach: a trace for each case that the rules
# cover, so that none holds only because its case never occurs. bmc: a bounded
# search of every check. differ: the original against the copy under test,
# searching for both responses leaving ring_out in different cycles or with
# different bytes.
[tasks]
frame prove_group
value prove_group
time  prove_group
reach
bmc
differ

[options]
multiclock on
prove_group: mode prove
bmc: mode bmc
bmc: depth 160
reach: mode cover
reach: depth 200
differ: mode cover
differ: depth 240

[engines]
prove_group: abc pdr
bmc: abc bmc3
reach: smtbmc yices
differ: smtbmc yices

[script]
plugin -i slang
read_verilog -formal reset_length.v reg_rules_monitor.v fixed_ratio_clocks.v
frame: read_slang amq_pkg.sv amq_sync.sv amq_reset_sync.sv AO22x1_ASAP7_75t_R.v amq_ring_node.sv amq_reg_bridge.sv amq_port_regs_under_test.sv reg_rules_harness.sv --top reg_rules_harness -G CHECKS=1
value: read_slang amq_pkg.sv amq_sync.sv amq_reset_sync.sv AO22x1_ASAP7_75t_R.v amq_ring_node.sv amq_reg_bridge.sv amq_port_regs_under_test.sv reg_rules_harness.sv --top reg_rules_harness -G CHECKS=2
time:  read_slang amq_pkg.sv amq_sync.sv amq_reset_sync.sv AO22x1_ASAP7_75t_R.v amq_ring_node.sv amq_reg_bridge.sv amq_port_regs_under_test.sv reg_rules_harness.sv --top reg_rules_harness -G CHECKS=4
reach: read_slang amq_pkg.sv amq_sync.sv amq_reset_sync.sv AO22x1_ASAP7_75t_R.v amq_ring_node.sv amq_reg_bridge.sv amq_port_regs_under_test.sv reg_rules_harness.sv --top reg_rules_harness -G CHECKS=8
bmc: read_slang amq_pkg.sv amq_sync.sv amq_reset_sync.sv AO22x1_ASAP7_75t_R.v amq_ring_node.sv amq_reg_bridge.sv amq_port_regs_under_test.sv reg_rules_harness.sv --top reg_rules_harness
differ: read_slang amq_pkg.sv amq_sync.sv amq_reset_sync.sv AO22x1_ASAP7_75t_R.v amq_ring_node.sv amq_reg_bridge.sv amq_port_regs.sv amq_port_regs_under_test.sv reg_differ_miter.sv --top reg_differ_miter
prove_group: prep -top reg_rules_harness
bmc: prep -top reg_rules_harness
reach: prep -top reg_rules_harness
differ: prep -top reg_differ_miter

[files]
${PROOF_RTL}/amq_pkg.sv
${PROOF_RTL}/common/amq_sync.sv
${PROOF_RTL}/common/amq_reset_sync.sv
${PROOF_MODEL}/cells/AO22x1_ASAP7_75t_R.v
${PROOF_RTL}/common/amq_ring_node.sv
${PROOF_RTL}/common/amq_reg_bridge.sv
${PROOF_RTL}/port/amq_port_regs.sv
${PROOF_MUTANT}/amq_port_regs_under_test.sv
${PROOF_CASES}/reset_length.v
${PROOF_CASES}/reg_rules_monitor.v
${PROOF_CASES}/fixed_ratio_clocks.v
${PROOF_CASES}/reg_rules_harness.sv
${PROOF_CASES}/reg_differ_miter.sv
