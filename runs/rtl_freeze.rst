=====================
Record: RTL freeze
=====================

1 State
=======

The RTL is frozen at the last change under ``rtl/``, commit 7d53df4 ('Answer the top's ID
register in ring_clk and set NUM_RINGS to 64'), with NUM_RINGS 64. The third to fifth layouts
of the top and the signed-off layout of the partition were built from it, and no run since has
called for an RTL change. The figures at the freeze are listed below, from the top's whole
sign-off runs on the frozen RTL (the run record 'arras_amq fifth sign-off run').

===============================  ===========================================================
Figure                           Value
===============================  ===========================================================
Bench                            9 of 9 runs pass, 29.8 s of simulation (bench check)
Line coverage                    99.8% (851 of 853 lines), limit 90%
Branch coverage                  99.8% (407 of 408 branches), limit 90%
Mutants caught                   27 of 30 (90%), control 20 of 20 (100%)
Equivalence, final netlist       15,237 of 15,237 registers, 2,631 of 2,631 macro inputs
Ingest, line rate                460.8 Gb/s, 200.0 Gb/s
===============================  ===========================================================

The two uncovered lines are the ring node's answer to a frame that no bench run sends
(rtl/common/amq_ring_node.sv, lines 200 and 201). The three surviving mutants are listed by the
mutants check: a test_mode inversion in a reset synchronizer's bypass, the handler map's chip
enable stuck at 1, and an inverted clock at a ring-state macro's write clock. The sign-off
command's proof did not finish on them and no bench run tells them from the design, so they
stay listed as survivors. Better tests for them are open.

2 Known weakness
================

The test bypass of the top's core reset synchronizer (u_core_reset) is mapped to an OA222 whose
consensus term keeps a timing arc from core_rst_n to the synchronized reset while test_mode is
0. The function does not depend on it, which the equivalence check proves, so the 4,617 crossings
that the arc shows stand under scheme 'other' in the top's sign-off configuration, taken on that
reason and not verified by the crossing check. The ring and partition synchronizers were mapped
without such a term. A mapping that cannot keep the term (a kept kit cell behind the wrapper, as
for the clock gate) would remove the entry; it was not made, because it changes both levels'
netlists and the partition's signed-off layout.

3 Rule for later changes
========================

A later change to ``rtl/`` needs a reason from a sign-off report, a review finding or a failing
test, and a record in this folder that names it, with the runs that it repeats: the bench,
coverage and mutants at both levels, equivalence, and the layout of every level whose netlist
changes.

4 Changes after the freeze
==========================

Two changes were made after the freeze, each for a sign-off report, and every run that the rule
above names was repeated on them in the run 'clean-checkout sign-off run', where both levels
were built again from RTL and signed off.

================================  ===============================================================
Change                            Reason
================================  ===============================================================
Doorbell output skid entry        sign-off's worst setup path of the fifth top run, db_ready into
(rtl/top/amq_doorbell.sv)         the doorbell arbiter at +5.8 ps (design review, R21)
Reset synchronizer bypass as a    the weakness of section 2 and its 4,617 crossings under scheme
kept AO22x1 kit cell              'other' in the top's sign-off configuration (R22)
(rtl/common/amq_reset_sync.sv)
================================  ===============================================================

The bench gained exact reset-release and register-map checks and a write-edge check in the
ring-state macro's model (R23). Of the three survivors of section 1, the test_mode inversion and
the inverted write clock are now caught; the handler map's chip enable stuck at 1 still
survives, since no port shows it.
