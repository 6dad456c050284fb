=======================
Run record: release 1.1
=======================

1 What ran
==========

Release 1.1 is release 1.0's design on a smaller top outline, the spread floorplan of the specification's section 20.2.
Its RTL, testbench, partition layout and partition views are release 1.0's. Commit 223309a was cloned into an empty
folder beside an empty build folder, and ``make signoff THREADS=4 SIGNOFF_JOBS=8`` ran once, uninterrupted, in 117.6
minutes (14:19 to 16:17 UTC). It built the partition and its views, ran the partition's whole sign-off, built the top
from synthesis to GDS, ran the top's whole sign-off and then every own check. CI ran on the same commit beside it, from
a clean clone with an empty HOME, and passed all 11 steps in 1,272 s. The working tree's own checks and hand-off ran
beside it too, so the wall time holds that load. The verdict lines
were:

::

    SIGNOFF PASS amq_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS arras_amq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's final DEF is byte-identical to release 1.0's, and so are its GDS and its three timing views, so the
partition stands exactly as released. The top's final DEF is byte-identical to the one built in the working tree, whose
flow differed from this commit only in a comment and the default of TOP_FLOORPLAN, and whose whole sign-off run recorded
the figures that this run was held to (run record 'top area recovery'). Every own script passed: hold buffers and SLVT
share at both levels, the clock trees (core_clk skew across the levels 92.9, 76.9 and 66.4 ps at SS, TT and FF), flat
timing in both modes, the channels, the scan shift simulation of all 16 chains (0 mismatches), the floorplan and scan
checks (6 and 9 passed), the capture mask, and the four-state reset simulation (119,882 samples, 0 unknown). The top's
record check passed against the figures recorded by the working build, within 2%.

2 Before and after
==================

The top's figures are listed below against release 1.0, both from a clean-checkout run (release 1.0's from the run
record 'clean-checkout sign-off run'). Timing and IR are sign-off's own figures unless an own check is named.

=============================================  ===========================  ===========================
Figure                                         Release 1.0                  Release 1.1
=============================================  ===========================  ===========================
die, um                                        390.528 x 187.92             390.528 x 162.0
die area, um2                                  73,388                       63,266 (-13.8%)
rows between partitions and macros, um2        34,124                       24,182
top utilization of those rows, taps included   31.1%                        42.9%
top cell area, um2                             10,334.1                     10,154.6
setup, func, SS / TT / FF, ps                  +52.0 / +195.0 / +254.3      +79.6 / +196.6 / +252.0
setup, shift, SS, ps                           +1,789.7                     +1,744.1
hold, func, SS / TT / FF, ps                   +23.6 / +11.5 / +5.4         +23.6 / +12.3 / +6.0
hold, shift, SS / TT / FF, ps                  +23.6 / +11.5 / +3.8         +23.6 / +12.3 / +6.0
flat timing, func, setup SS / hold FF, ps      +52.0 / +5.4                 +79.6 / +6.0
flat timing, shift, hold FF, ps                +5.4                         +6.0
hold buffers (own check)                       9,419, 662.7 um2, 6.41%      9,046, 646.6 um2, 6.37%
SLVT share (own check)                         4.1%                         2.4%
core_clk skew across levels, SS / TT / FF, ps  68.4 / 47.0 / 37.9           92.9 / 76.9 / 66.4
core_clk insertion, SS, ps                     472.7                        446.5
port_clk insertion, SS, ps                     260.5                        260.2
IR drop, VDD / VSS                             1.35% / 1.11%                1.13% / 1.17%
power, TT, workload, mW                        107.0                        106.4
channels between partitions, um                8.64 to 9.07                 8.64 to 9.07
global route, edges over adjusted capacity     19,420 (25,414 tracks)       6,107 (12,697 tracks)
wire length, um                                1,064,020                    1,006,781
=============================================  ===========================  ===========================

The worst setup path of release 1.0, the consume port's head path (u_consume.request_ring[2] to
u_consume.ring_head[25][4], +52.0 ps at SS), is no longer among the ten worst core_clk paths of the flat timing run, the
tenth of which has +93.9 ps. The worst is now the update pipeline's commit offset into the AXI4 read unit's burst count
(u_update_pipe.commit_offset[0] to u_axi_read.remaining[1], +79.6 ps), a path between the two halves of the logic
region. The thinnest hold of release 1.0, scan_in[0] into the seal timers in shift mode at FF (+3.8 ps), is gone too:
the thinnest is now +6.0 ps at FF in both modes, a scan shift pair inside one assembly buffer word
(g_word_rx[2].u_word_rx.g_buffer[0].g_word[2].data[78] to the scan input of data[117]).

The IR drop of VDD fell although the die holds the same power on 14% less area. In both layouts the worst VDD drop is on
ring state macro 0, which draws about 10 mA a rail from a few short M4 stripes (specification, section 22.1). In release
1.1 its worst pin stands at y = 105.7 um, 10.7 um from the feed-point row at y = 95 um, and in release 1.0 at y = 112.2
um, 17.2 um from it (sign-off's VDD voltage table of each run).

3 Hand-off
==========

``make handoff``, ``make check-handoff-negative``, ``make -j3 hold-reports HANDOFF_RUN='release 1.1'``, ``make check-
hold-reports-negative``, ``make pin-order HANDOFF_RUN='release 1.1'`` and ``make integration-tables HANDOFF_RUN='release
1.1'`` then ran in the same checkout, after ``make signoff``. Every view was written and read back (each read-back
passed, and each failed on its planted fault), the hold reports and tables are in the run record 'hold closure', section
6, and the pin order, scan chains, clock insertion and supply tables of the integration notes were regenerated from
these layouts. The pin positions are those of release 1.0, since the die keeps its width and the pins are placed from
the partitions and the die's centre. The partition's views are release 1.0's byte for byte. The top's views are listed
below in MB, with release 1.0's.

==============================  ===========  ===========  ===============================================
View                            Release 1.0  Release 1.1  Note
==============================  ===========  ===========  ===============================================
Routed database (.odb)          192.1        170.7        OpenROAD database of the final stage
DEF                             111.4        99.6
GDS                             154.2        141.4        the top's with the partitions merged
LEF abstract                    0.27         0.26         pins, obstructions to M7, supply pins
Liberty SS / TT / FF, func      3.9 to 4.2   3.9 to 4.2   one corner a session, no set_driving_cell
Netlist                         8.2          8.0          taps and fill left out
SPEF SS / TT / FF               161.8 each   148.3 each   sign-off's extraction; ASAP7 has one RC set
==============================  ===========  ===========  ===============================================

4 Closed
========

- The top's die is 63,266 um2, 13.8% below release 1.0's 73,388 um2 and under the 66,000 um2 aimed at. The top's
  own configuration holds it with a goal of 63,300 um2 beside the specification's 74,000 um2.
- Every other target holds in sign-off's figure: setup +79.6 ps at SS (+20 ps aimed at), hold at SS, TT and FF in
  both modes, hold buffers 6.37% of 10%, skew across the levels 92.9 ps of 100 ps, insertion 446.5 ps of 595 ps, SLVT
  2.4% of 35%, IR 1.17% of 2%, ingest 460.8 Gb/s, and flat timing across the levels.
- The testbench is release 1.0's, equal to the locked copy, and nothing is pending in tb/pending.
- The partition is unchanged, byte for byte.

5 Open
======

- The core_clk skew across the levels, 92.9 ps at SS, is the thinnest margin (7.1 ps). It rests on a correction of
  the hang wire estimates fitted to one layout (specification, section 17.5), and u_port0's registers, the latest
  sinks, came in about 40 ps after their target.
- The memories have typical views only, so every figure on paths through them is an estimate. Capture mode is not
  timed. The four mutant survivors and the extraction gap of release 1.0 stand (the integration notes' known
  weaknesses).

6 Not run
=========

Silicon, a chip-level timing run with these views, and an LVS with devices (ASAP7 has no LVS deck here; sign-off
traced the metal to the cells' pins) were not run. Release 1.0 is rebuilt by commit 9c7c3c8, or by this commit with
``TOP_FLOORPLAN=centred``, whose final DEF was seen byte-identical to release 1.0's. Its sign-off from this commit
would fail only the record check, since the record now holds release 1.1's figures.
