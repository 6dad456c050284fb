# ============================================================================
# hdr_check.sby  Header check mutant proof, IC3 on the AIG
# ============================================================================

[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
plugin -i slang
read_slang amq_pkg.sv amq_stream_in.sv amq_hdr_check.sv amq_hdr_check_mutant.sv hdr_check_miter.sv --top hdr_check_miter
prep -top hdr_check_miter

[files]
${PROOF_RTL}/amq_pkg.sv
${PROOF_RTL}/port/amq_stream_in.sv
${PROOF_RTL}/port/amq_hdr_check.sv
${PROOF_MUTANT}/amq_hdr_check_mutant.sv
${PROOF_CASES}/hdr_check_miter.sv
