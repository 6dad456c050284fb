=======================================
Run record: clean-checkout sign-off run
=======================================

1 What ran
==========

Commit b9a472a was cloned into an empty folder beside an empty build folder, and ``make signoff
THREADS=4 SIGNOFF_JOBS=8`` was run in it. It built the partition from RTL to GDS and its three
timing views in 3.5 minutes, and the partition's whole sign-off run gave SIGNOFF PASS with 27
checks passed in 19.5 minutes, its 19 figures within the record. The top was then built from
synthesis to GDS in 13 minutes. The later steps ran in the same checkout, as described below,
and its build folder was never emptied or edited by hand.

The top's figures did not match its record. Its flow's own setup slack at SS was +60.9 ps,
where the working-tree layout whose figures had been recorded read +23.2 ps, and the two
netlists differed (40,037 and 40,106 cells). The cause was a gap in the content stamps: the
top's synthesis reads the partition's slow view, but its stamp did not hash that view, so in the
working tree the top had kept a netlist synthesized against the partition's earlier view. A
fresh synthesis against the final view gave the clean checkout's netlist byte for byte. The
top's sign-off was stopped two minutes in, and the stamp now hashes the view (commit e7380d1).
The top's whole sign-off was then run in the same checkout on its own layout with ``--record``
(``signoff run signoff/arras_amq.toml -j 8 --record``, 43 minutes): SIGNOFF PASS, 29 checks
passed, setup +74.5 ps at SS and hold +5.7 ps at FF. The own checks of ``make signoff`` ran beside
it, and one of them failed: the core_clk skew across the levels was 129.1 ps at SS and 103.5 ps
at TT, over the specification's 100 ps.

That miss was traced to the clock gates. The placer leaves clock nets out, so nothing pulls a
gate toward its registers, and one assembly buffer word's gate stood 56 um from its 128
registers. Its branch took 100 ps of wire after routing, with a clock slew of 178 ps, and set the
latest arrival of the level. The clock tree stage now moves each of the 165 clock gates to the
mean place of its registers before the tree is built (commit 3690ca7). The checkout was brought
to that commit, whose other changes since b9a472a touch no result of a clean build, and ``make
arras_amq-final`` rebuilt the top from the clock tree stage on (synthesis ran again because its
stamp now hashes the view, and gave the same netlist, so the floorplan to placement stages stood).
The new final DEF is byte-identical to the one that the same commit built in the working tree,
so the flow repeats at four threads. The top's whole sign-off and every own check were then run
again on that layout.

2 Changes since the fifth top run
=================================

Each change is a finding of the design review (R20 to R26), where its failing case and the run
that covers it are listed.

- Doorbell (R21): one skid entry behind the output register. The arbiter sees only the
  registered skid flag, so db_ready no longer reaches the arbiter's pointer and the 32 slot
  flags. The latency with db_ready high and the order per ring are unchanged, and the bench gives
  the same figures.
- Reset synchronizers (R22): the test bypass is a kept AO22x1 kit cell at both levels. The
  top's scheme 'other' entry for 4,617 core reset crossings is gone, and the crossing check
  passes without it. What remains under 'other' at the top is the partitions' reset pins and the
  scan hops, which are outside this fault.
- Constraints after wires (R20): routed stages read their input's SPEF before the constraints,
  and again once the shift scenes exist (R26). The metrics export extracts with the kit's via
  resistances, and its parasitics now equal sign-off's but for the header.
- Partition outline (R24): frozen at RTL freeze (89.856 x 58.32 um), which the new netlist fills
  to 61.6%.
- Memory and partition clock pins (R25) hang only below the core_clk/scan_clk mux, and clock
  gates stand at the mean place of their registers.
- Bench (R23): each reset's release is checked to the edge, and the whole register map is read
  and written. The ring-state macro model requires its write clock to rise with its read clock.
  The ring node's unreachable default arm is excluded from coverage with its reason.

3 Correlation of the flow with sign-off
=======================================

``make correlate-LEVEL`` times a level's final database as the flow does and compares its worst
20 setup endpoints at SS with the last sign-off run's slack. Before the change the constraints
were read before any wire was known, and at_mean_arrival took the memory clock pin
u_payload_store.gen_bank[4].u_bank.u_ram/clk as the top's core_clk reference, 19 ps ahead of the
registers' mean on extracted wires. Sign-off, which extracts first, took a flop 0.7 ps from the
mean. The deltas below are the flow's slack less sign-off's, over the worst 20 endpoints.

==========  ==================================================  ===================  ======
Level       Run                                                 Delta, min to max    Mean
==========  ==================================================  ===================  ======
arras_amq   fifth top run, constraints before wires (as built)  +7.5 to +20.5 ps     +17.0
arras_amq   fifth top run, constraints after wires              -15.4 to -2.4 ps     -5.9
arras_amq   this run, first layout (as built)                   -14.6 to -3.8 ps     -10.0
amq_port    partition sign-off run (as built)                   -31.4 to -0.3 ps     -23.8
amq_port    this run (as built)                                 -14.6 to -3.2 ps     -8.5
==========  ==================================================  ===================  ======

The flow now reads every one of these endpoints on the safe side. A second extraction with the
cut layers set from the kit's RC file gave byte-identical parasitics, so the via resistances were
never the difference. What remains is the router's own extraction, whose total net capacitance
is 8.5% (top) and 11% (partition) above sign-off's, and on the partition's outputs the timer's
reading of an output delay that has a reference pin. Some of this run's worst top endpoints:

::

  endpoint                                     flow   signoff   delta
  u_consume.ring_head[25][4]$_SDFFE_PP0P_/D    60.9     74.5    -13.6
  u_update_pipe.i3_head_room[6]$_DFF_P_/D      71.2     75.0     -3.8
  u_consume.ring_head[60][8]$_SDFFE_PP0P_/D    74.6     83.4     -8.8
  u_update_pipe.hmap_address[0]$_SDFFE_PP0P_/D 77.6     90.5    -12.9
  reference flow    core_clk  g_word_rx[2].u_word_rx.g_buffer[0].g_word[1].data[91]$_DFF_P_/CLK  off by -0.0 ps
  reference signoff core_clk  g_word_rx[2].u_word_rx.g_buffer[0].g_word[3].data[111]$_DFF_P_/CLK off by +2.6 ps

4 Figures
=========

The figures of the release layouts are listed below, with the fifth top run's for comparison.
They are sign-off's own unless an own check is named. The partition's come from its whole run in
this checkout and are unchanged by the top's rebuild.

====================================  ========================  ================================
Figure                                Fifth top run             This run (release layout)
====================================  ========================  ================================
Partition verdict                     SIGNOFF PASS              SIGNOFF PASS, 27 passed
Partition setup, func SS              +160.7 ps                 +187.8 ps
Partition hold, SS / TT / FF          +7.0 ps FF                +26.7 / +13.9 / +6.2 ps
Partition mutants, all / control      not rerun                 28 of 30 (2 proved equivalent)
                                                                / 19 of 20
Partition die area                    5,240.4 um2               5,240.4 um2 (goal 5,280)
Top verdict                           SIGNOFF PASS              SIGNOFF PASS, 29 passed
Top setup, func SS / TT / FF          +5.8 / +144.1 / +216.7    +52.0 / +195.0 / +254.3 ps
Top hold, func SS / TT / FF           +23.5 / +14.0 / +6.1 ps   +23.6 / +11.5 / +5.4 ps
Top hold, shift FF                    +6.1 ps                   +3.8 ps
Top IR drop, VDD / VSS                1.35% / 1.33%             1.35% / 1.11%
Top power, TT, workload run           106.7 mW                  107.0 mW
Top cell area (standard cells)        10,234.0 um2              10,334.1 um2
Top die area                          73,388 um2                73,388 um2 (goal 74,000)
Crossings, of which under 'other'     4,791, 4,661              174, 44 (partition resets,
                                                                scan hops)
Top mutants, all / control            27 of 30 / 20 of 20       29 of 30 / 20 of 20
Top coverage, lines / branches        99.8% / 99.8%             100% / 100% (one exclusion)
Hold buffers (own check)              6.05%                     6.41% (9,419, 662.7 um2)
SLVT share (own check)                5.2%                      4.1%
core_clk skew across levels (own)     64.5 / 47.6 / 38.6 ps     68.4 / 47.0 / 37.9 ps
core_clk insertion (own)              446.1 ps SS               472.7 ps SS
port_clk insertion (own)              257.6 ps SS               260.5 ps SS
Flat timing, func (own)               setup +14.0, hold +7.5    setup +52.0 ps SS, hold +5.4 ps
                                                                FF
Flat timing, shift (own)              hold +7.5 ps FF           hold +23.6 / +11.5 / +5.4 ps
Channels (own)                        8.64 to 9.07 um           8.64 to 9.07 um
Floorplan and scan check (own)        9 of 9                    6 of 6 (partition), 9 of 9 (top)
Scan shift (own)                      8 chains, 0 mismatches    8 chains a level, 0 mismatches
Four-state reset simulation (own)     0 unknowns                0 unknowns in 119,882 samples
====================================  ========================  ================================

The first layout of this checkout passed sign-off too (29 checks, setup +74.5 ps at SS, hold
+5.7 ps at FF, power 106.7 mW), and its own checks passed but for the core_clk skew across the
levels, which the clock gates' move mended. Flat timing now reads the same slack as sign-off,
since the metrics export extracts as sign-off does.

A few lines from the reports of the release layout:

::

  SIGNOFF PASS amq_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS arras_amq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  setup/func/SS   0.051965 ns, u_consume.ring_head[25][4]$_SDFFE_PP0P_/D
  drop/VDD        1.3524 % (at most 2), 9.47 mV at u_update_pipe.g_ring_state[0].u_ring_state.u_regfile
  core_clk   ss     all levels    16787     404.3     472.7     68.4 ok                472.7 ok
  func   ss             52.0          0.0         23.6          0.0

.. image:: images/arras_amq_final.png
   :width: 600
   :alt: routed arras_amq of the release layout

5 Not run or thin
=================

- The whole sequence was not one uninterrupted ``make signoff``. The partition's part ran as
  one; the top was signed off twice in the same checkout after fixes at their causes (the
  stamp gap, the clock gates), with ``--record``, and the own checks were started by hand with
  the same make command that ``make signoff`` runs. No build file was edited or copied in.
- The partition's lock check ran in a separate ``--only lock`` run, because the clone first had
  no lock beside it.
- Top hold at FF in shift mode is +3.8 ps, the thinnest margin of the release, on a scan shift
  pair. Top setup at SS is +52.0 ps on the consume port's head path.
- Three mutants survive at the partition and one at the top (the design review, R23, and the
  integration notes' known weaknesses).
- The layout stages still read the worst endpoints 3 to 15 ps below sign-off, since the
  router's own extraction gives more capacitance than sign-off's.
- Every figure on paths through the memories rests on their typical-only views.
