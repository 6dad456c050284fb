# ============================================================================
# fifo_entry.sby  Port FIFO entry gate mutant, two asynchronous clocks
# ============================================================================

[tasks]
prove
bmc

[options]
multiclock on
prove: mode prove
prove: aigsmt z3
bmc: mode bmc
bmc: depth 200

[engines]
prove: abc pdr
bmc: abc bmc3

[script]
plugin -i slang
read_verilog -formal reset_length.v word_compare.v
# The FIFO's own SVA assertions are not read, so every check comes from the
# two Verilog files above
read_slang --ignore-assertions amq_pkg.sv amq_sync.sv amq_reset_sync.sv amq_clock_gate.sv AO22x1_ASAP7_75t_R.v ICGx1_ASAP7_75t_R.v amq_stream_in.sv amq_hdr_check.sv amq_packer.sv amq_port_fifo.sv amq_port_fifo_mutant.sv amq_word_if.sv fifo_entry_miter.sv --top fifo_entry_miter
prep -top fifo_entry_miter

[files]
${PROOF_RTL}/amq_pkg.sv
${PROOF_RTL}/common/amq_sync.sv
${PROOF_RTL}/common/amq_reset_sync.sv
${PROOF_RTL}/common/amq_clock_gate.sv
${PROOF_MODEL}/cells/AO22x1_ASAP7_75t_R.v
${PROOF_MODEL}/cells/ICGx1_ASAP7_75t_R.v
${PROOF_RTL}/port/amq_stream_in.sv
${PROOF_RTL}/port/amq_hdr_check.sv
${PROOF_RTL}/port/amq_packer.sv
${PROOF_RTL}/port/amq_port_fifo.sv
${PROOF_MUTANT}/amq_port_fifo_mutant.sv
${PROOF_RTL}/port/amq_word_if.sv
${PROOF_CASES}/fifo_entry_miter.sv
${PROOF_CASES}/reset_length.v
${PROOF_CASES}/word_compare.v
