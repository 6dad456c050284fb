# ============================================================================
# fifo_entry.sby  Port FIFO entry gate mutant, two asynchronous clocks
# ============================================================================

# The proof is split into groups of lemmas (fifo_entry_lemmas.v). Each group
# task asserts its own and assumes the others only in the step before, and
# every group task must pass.
[tasks]
reset_lemmas   prove lemmas_alone
copy_lemmas    prove lemmas_alone
count_lemmas   prove lemmas_alone
message_lemmas prove lemmas_alone
follow_lemmas  prove lemmas_alone
entry_lemmas   prove
bmc

[options]
multiclock on
prove: mode prove
prove: depth 1
bmc: mode bmc
bmc: depth 200

[engines]
prove: smtbmc yices
bmc: abc bmc3

[script]
plugin -i slang
read_verilog -formal reset_length.v word_compare.v fifo_entry_lemmas.v
reset_lemmas:   chparam -set GROUP 1 fifo_entry_lemmas
copy_lemmas:    chparam -set GROUP 2 fifo_entry_lemmas
count_lemmas:   chparam -set GROUP 3 fifo_entry_lemmas
message_lemmas: chparam -set GROUP 4 fifo_entry_lemmas
follow_lemmas:  chparam -set GROUP 5 fifo_entry_lemmas
entry_lemmas:   chparam -set GROUP 6 fifo_entry_lemmas
# The word interface is checked with the entry lemmas
lemmas_alone: chformal -remove word_compare
# The FIFO's own SVA assertions are not read, so every check comes from the
# three Verilog files above
read_slang --ignore-assertions amq_pkg.sv amq_sync.sv amq_reset_sync.sv amq_clock_gate.sv AO22x1_ASAP7_75t_R.v ICGx1_ASAP7_75t_R.v amq_stream_in.sv amq_hdr_check.sv amq_packer.sv amq_port_fifo.sv amq_port_fifo_mutant.sv amq_word_if.sv fifo_entry_miter.sv --top fifo_entry_miter
# The fault run checks the word interface alone
bmc: chformal -remove fifo_entry_lemmas
prep -top fifo_entry_miter

# Cut registers that no check reads. Entry and data bits that are not
# compared feed only their own hold paths, which plain cleanup keeps.
flatten
opt -full
splitcells
bmuxmap
pmuxtree
opt -full
wreduce
splitcells
opt -full
wreduce
splitcells
opt -full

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
${PROOF_CASES}/fifo_entry_lemmas.v
