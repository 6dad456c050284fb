=======================
Run record: release 1.2
=======================

1 What ran
==========

Release 1.2 keeps release 1.1's RTL, floorplan and partition, and changes the top's clock structure (specification,
section 17.5), the testbench's checks and the removal of unloaded cells. Commit af87752 was cloned into an empty
folder beside an empty build folder, and ``make signoff SIGNOFF_JOBS=8`` ran once, uninterrupted, in 108 minutes
(00:54 to 02:42 UTC). It built the partition and its views, ran the partition's whole sign-off, built the top from
synthesis to GDS, ran the top's whole sign-off and then every own script. Formal proof runs on at most four cores
shared the machine from about 25 minutes into the run, and the recorded sign-off run of section 6 from the top's own
checks on, so the wall time holds that load. The verdict lines were:

::

  SIGNOFF PASS amq_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS arras_amq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had no reference copy in the fresh clone. In the working checkout ``signoff lock`` compares the
locked limits files and prints LOCK PASS. Every own script then passed: hold buffers and threshold shares of both
levels, the clock trees of both levels in func and shift, flat timing in func and shift, the channels, the scan shift
of every chain of both final netlists (0 mismatches), the floorplan checks (6 of 6 at the partition, 9 of 9 at the
top), the capture masks, the four-state reset simulation (119,882 samples, 0 unknown) and the hung-pin table.

The partition's final DEF, GDS, LEF and three timing views are byte-identical to those that commit 0429b47 (release
1.1) built in a second clean clone on the same day (final DEF MD5 eb36737031366fd791c85d4bd2d8f5c5), so the partition
stands exactly as released. The top's final DEF has MD5 88ca60b4dd56f03571a2c7b148ba8fcb, and its sign-off figures
equal those of the first release 1.2 run on 5f6270d (section 5), whose DEF was byte-identical to trial 5's.

2 Clock structure
=================

2.1 Cause
---------

In release 1.1 each hung clock pin (eight banks, the handler map, two ring-state macros and four partitions' core_clk
pins) took one buffer at its tap, which drove 20 to 190 um of wire, and the tree stage took a fitted share off the
placement estimate of that wire before it chose the tap. The share was needed because the router's estimates took
the layer values alone. On release 1.1's layout they read the 147 um wire to bank 7 at 170.7 ps and 324 ps of slew,
where sign-off's extraction gave 92.4 ps and 150 ps. With the kit's extraction rules read into the router
(set_extraction_rules_file, in ``tools/estimates.tcl``) the same layout read 95.0 ps, and the tree stage's estimate of
every hung pin came within 7 ps of the routed arrival. The slow edges came from the single buffer: a BUFx12f over
174 um of wire into a partition's pin gave 111 ps.

2.2 Trials
----------

Each trial below changed what the one before it showed, and each was judged at the tree stage and at global route
before it was routed.

=====  ===========================================  =========================================================
Trial  Change                                       Result
=====  ===========================================  =========================================================
1      chains of BUFx16f stages of at most 80 um,   tree stage balanced (skew across levels 69 ps at SS by
       extraction rules in every top stage          the flow's estimate); the route stage's repairs left
                                                    34,290 gcell edges over capacity and global routing
                                                    stopped (GRT-0232)
2      rules at the tree stage alone; the           routed; every hung pin within 8 ps of its tree stage
       review's fixes: 15 um last stage into a      estimate; own clock check 66.8 / 47.9 / 37.0 ps of skew
       ring-state macro, scan_clk chains along      across levels; sign-off electrical failed on 92 stream
       the band, delay fitted by stage count        input pins (330 ps against 320) and the own check on one
                                                    tree pin at 62.9 ps
3      hold buffers kept through setup repair       the same 321 stream input hold misses of -239 ps before
       (a guess at the cause of trial 2)            hold repair; dropped
4      scan_clk and hung chains kept from the       route stage's hold repair started at -5.1 ps and added
       repairs; tree ways at most 80 um             4,380 buffers, not 6,215; hold buffers 5.92%; sign-off
                                                    slack and electrical passed; hung pins within 6.3 ps of
                                                    the estimate on sign-off's extraction; own check 74.3 /
                                                    56.0 / 46.9 ps, one tree pin at 61.2 ps at SS
5      tree ways at most 60 um                      release 1.2 (sections 3 and 4)
=====  ===========================================  =========================================================

Trial 2's sign-off misses had one cause. In func mode scan_clk is held low, so its chains to the clock muxes are data
nets there, and the route stage's slew repair re-buffered them: the way from scan_clk to port_clk3's mux grew from
243 ps to 428 ps at FF in shift mode (the tree stage's layout, probed before and after ``repair_design``). Every
stream input of u_port3 then missed hold by up to 239 ps in shift mode, and hold repair strung 6,215 delay cells in
the south channel, whose edges broke the slew limit. Trial 3 tested the other candidate, setup repair sizing the hold
buffers for area, and saw the same misses. The chains have been dont_touch since trial 4. Trial 4's one pin over the
clock-path limit was a buffer on the net behind one assembly buffer word's clock gate, which branched 78 and 65 um from
its driver; a net that branches carries the wire of every branch, so trial 5 bounds the ways between tree cells at
60 um.

2.3 Hung pins
-------------

The tree stage's estimate of each hung clock pin at SS is listed below against its routed arrival on sign-off's
extraction (``make hung-pins``), with the edge at the pin.

Times are in ps at SS unless a corner is named: the estimate is the tree stage's, the routed arrival and the edge
(slew) at the pin are sign-off's extraction read by the router's timer. Every difference is within 7.4 ps, so each is
inside the 10 ps aimed at.

================  ======  ========  ========  ======  ====  ====  =========  =======  =========  =======
Hung pin          Stages  Wire, um  Estimate  Routed  Diff  Slew  TT routed  TT slew  FF routed  FF slew
================  ======  ========  ========  ======  ====  ====  =========  =======  =========  =======
bank 0            2       58.8      386.0     388.1   2.1   38.0  294.5      32.9     241.8      30.5
bank 1            2       48.7      384.3     387.1   2.8   39.8  293.9      34.7     241.3      32.4
bank 2            2       54.7      386.0     390.2   4.2   43.7  296.1      38.3     243.0      35.9
bank 3            2       35.5      384.8     387.9   3.1   40.2  293.3      34.6     240.0      32.0
bank 4            2       72.0      404.0     407.6   3.6   36.4  309.5      30.9     254.2      28.4
bank 5            2       104.3     388.3     391.9   3.6   36.2  297.5      30.8     244.4      28.2
bank 6            3       122.9     384.1     389.0   4.9   38.1  297.0      32.7     245.0      30.2
bank 7            3       183.3     389.2     396.2   7.0   37.9  304.7      32.6     253.0      30.0
ring state 0      2       32.4      391.2     394.8   3.6   46.3  298.0      39.4     243.6      36.1
ring state 1      2       42.6      388.3     391.6   3.3   46.4  295.8      39.5     242.0      36.3
handler map       1       8.7       393.6     394.5   0.9   25.4  294.5      19.5     237.9      16.7
u_port0 core_clk  1       62.8      275.2     279.5   4.3   32.5  213.2      28.8     175.7      27.4
u_port1 core_clk  1       61.4      266.5     266.9   0.4   27.8  203.0      24.3     166.7      22.9
u_port2 core_clk  1       8.7       265.1     270.4   5.3   13.4  206.3      10.0     170.1      8.6
u_port3 core_clk  2       126.6     269.4     276.8   7.4   32.0  213.4      28.4     177.5      27.2
================  ======  ========  ========  ======  ====  ====  =========  =======  =========  =======

2.4 Reviews
-----------

Before the first trial was routed, section 17.5 was reviewed by one reviewer given only the requirements and the
specification, whose job was to break it with worked cases. Its five findings are R39 to R43 of the design review,
and R44 to R46 were found in the trials; each has its fix and the run that covers it. The reviewer's case of a
ring-state macro's last stage (70.7 ps at SS over 30 um) and its case of scan_clk to the port_clk muxes were both
confirmed by the trials, the second as the repair problem of trial 2.

3 Before and after
==================

The top's figures are listed below against release 1.1, both from a clean-checkout run. Timing, area, power and IR
are sign-off's own figures, hold buffers, skew, insertion, clock slew and SLVT the own checks', and the hold slacks the
flat hold reports' (run record 'hold closure', section 7) unless sign-off's are named.

==============================================  ===========================  ===========================
Figure                                          Release 1.1                  Release 1.2
==============================================  ===========================  ===========================
setup, func, SS / TT / FF, ps                   +79.6 / +196.6 / +252.0      +90.5 / +213.7 / +273.9
setup, shift, SS, ps                            +1,744.1                     +1,931.0
hold, func and shift, SS / TT / FF, sign-off    +23.6 / +12.3 / +6.0         +25.6 / +13.1 / +5.0
hold, flat, func and shift, FF, ps              +6.0                         +5.0
hold buffers                                    9,046, 646.6 um2, 6.37%      8,910, 624.9 um2, 6.12%
hold buffers on macro inputs                    419                          17
core_clk skew across levels, SS / TT / FF, ps   92.9 / 76.9 / 66.4           69.6 / 49.2 / 42.1
core_clk insertion, SS, ps                      446.5                        455.5
port_clk insertion, SS, ps                      260.2                        260.4
worst clock-tree edge, SS, ps                   150.1 (bank 7's clock pin)   53.5 (a tree buffer)
clock-path limit                                none                         60 ps, every corner and mode
top cell area, um2                              10,154.6                     10,216.0
die area, um2                                   63,266                       63,266
SLVT share                                      2.4%                         3.5%
power, TT, workload, mW                         106.4                        107.0
IR drop, VDD / VSS                              1.13% / 1.17%                1.13% / 1.17%
global route, edges over adjusted capacity      6,107                        7,911
wire length, um                                 1,006,781                    1,025,470
cells whose outputs reach nothing, top          17                           0
mutants caught, top, all / control              29 of 30 / 20 of 20          30 of 30 / 20 of 20
mutants caught, partition, all / control        29 of 30 / 19 of 20          28 of 30 / 19 of 20
==============================================  ===========================  ===========================

The worst setup path of release 1.1, u_update_pipe.commit_offset[0] to u_axi_read.remaining[1] (+79.6 ps), has left
the top of the list. The worst is now u_update_pipe.i3_ring[1] into ring-state macro 1's inputs (+90.5 ps at SS), a
path whose capture rests on the macro's typical-only view, so the figure is an estimate. The thinnest hold stays a scan
shift pair inside one assembly buffer word, now g_word_rx[1].u_word_rx.g_buffer[1].g_word[0].data[83] into the scan
input of data[60], +5.0 ps at FF in both modes (release 1.1: +6.0 ps on a pair in g_word_rx[2]).

Power rose by 0.6 mW with the chains and the tighter trees. The top's record check first failed in this run: its
record had been renewed from a sign-off run with --only power on the same layout, which read 101.1 mW, while the whole
run reads 107.0 mW. The record was put back to release 1.1's figure (106.4 mW, within 2%), and the top's whole sign-off
was run again in the same checkout on the same layout (section 5).

4 Testbench and mutants
=======================

The bench checks the handler map macro's enable rule at the macro's pins on RTL and on every netlist that it runs
(specification, section 8.5), and resets each port alone in mid-message with the next message on the first credits.
Mutant #27 of the top (the handler map's enable held at 1) is caught: in the errors run the macro is enabled in core
cycle 1, while core_rst_n is low, and the bench fails there. The top's draw is caught in full, 30 of 30 and 20 of 20.

The partition's draw left three survivors in this run, 28 of 30 and 19 of 20 caught, with two more proved equivalent by
sign-off. #2 (the port reset held at 1 at the header check's held final position) is proved to change no output by make
proof-hdr-check (IC3 on the header check and its stream input, converged at frame 2; its fault case fails at step 20).
Sign-off's own proof of #2 finished within its time in the earlier run of 5f6270d and not in this one, so it counts #2
as a survivor here.

#10 (one port FIFO entry gate on the inverted port clock) makes the entry take, at the falling edge of port_clk, the
word that the original takes at the next rising edge. The core side never reads an entry in that half cycle, since a
write goes only to space that the read pointer freed, through its two-flop synchronizer, several port_clk cycles before.
make proof-fifo-entry proves that the word interface is unchanged: a model of the stream input, header check, packer,
both FIFO copies and both word interfaces, with both clocks free and each reset held for at least four edges of each
clock, is proved by k-induction in six groups of lemmas, each group proving its own and assuming the others only in the
step before. All six passed, in 347 s on four cores. Its fault run, with the entry's gate enable inverted instead, fails
at the word interface at step 55. The proof landed after this run's commit and does not change the build. Sign-off's own
proof did not decide #10 within its time, so it counts #10 as a survivor.

#109 (the port bridge's acknowledge held at 1) lets the bridge take the register block's answer one port_clk cycle
early. A port-domain register read then returns its counter as it stood one cycle earlier, and its response can leave
ring_out one ring_clk cycle sooner. A port reset that arrives in the short window after the mutant's acknowledge has
crossed to ring_clk, and before the original's would have, turns the original's error answer into the held data. The
original returns the same data for a reset one cycle later. Two formal runs, which landed after this run's commit and
do not change the build, settle what this means at the partition's ring ports:

- ``make proof-reg-differ`` shows that the mutant is not equivalent. Two copies of the partition's ring node, one on
  the original register block and one on the held copy, take the same read of MSG_COUNT, with port_clk at twice
  ring_clk, a free phase and free message events. In the trace (96 s) the request's last byte is taken in ring_clk
  cycle 7 after the ring reset. The original's response leaves ring_out in cycles 21 to 27 with MSG_COUNT 0x14, and
  the held copy's in cycles 20 to 26, one cycle sooner, with 0x13, both without the error bit::

    original register block  ring_out cycles 21 to 27 (14 after the request), command 0x60 (error 0), address 0x0004, data 0x00000014
    acknowledge held at 1    ring_out cycles 20 to 26 (13 after the request), command 0x60 (error 0), address 0x0004, data 0x00000013

  The script that reads the trace fails, as it must, on a copy whose two responses are made equal
  (``make proof-reg-differ-fault``).

- ``make proof-reg-rules`` proves that the held copy keeps every rule that the interface document states for the
  register ring at a partition's ring ports (sections 3.6 and 4), and so does the original. The model is the
  partition's ring node and register block under a host that keeps the one-frame rule and sends any request to the
  node, with the three clocks free (each ring_clk period holding at least one edge of the other two), port and core
  resets coming and going at any time for at least four edges of each clock they cross, and free counter events. It
  leaves out a ring reset after the first, frames with a gap in the valid signal and frames for other nodes, none of
  which makes a register access that answers (section 3.6; specification, section 16.1), and test mode. The rules
  are proved unbounded by IC3 in three groups: the frame and error rules (one response of seven bytes on
  consecutive cycles, its command, address and data fields, the error bit for writes, unmapped addresses and requests
  with both or neither bit, the error bit set when the register's domain was in reset throughout and clear when it
  was settled and out of reset throughout); the value read (a counter read without the error bit returns a value that
  the register held in some step while the request was open); and the answer time (the response's last byte leaves
  ring_out within 40 ring_clk cycles of the request's last byte, which leaves the whole ring inside the 128 of section
  3.6 with the four other nodes' one cycle each). A cover run reaches each of the seven cases that the rules
  distinguish, with and without the error bit and a reset in mid-access among them. Every group passed for both
  copies, in 346 s for the original and 386 s for the held copy on three cores. Its fault runs tie one bridge pin
  each, and each fails its group with a counterexample: the acknowledge at 0 fails the answer time (model step 142),
  the read data at 1 fails the value read (step 48), and the target's error input at 1 fails the error rule for a
  settled domain (step 95). The four targets, run again from a clean clone of ccac78e, passed the same way in 1,206 s
  (291 s for the original, 408 s for the held copy, fault steps 133, 52 and 91, and the same difference trace). The
  fault steps differ between the runs because the model checker's time limits per check depend on the load.

So the mutant changes the timing of an answer and the step whose count it returns, both of which the port shows, and
no stated rule bounds either more tightly than the original meets it. No test written from the specification can kill
it, and it is not equivalent, so no proof of equivalence can exist either. #109 stays a survivor, listed as a weakness
with these two runs, and the bars of 85% and 70% are met without it. Killing it would take a stated rule on the answer
time or on the step a count is read in, which the interface document does not give, and none was added for this.

5 What failed or went unchecked
===============================

The items below failed, were left out or rest on estimates in this release.

1. The first uninterrupted ``make signoff`` of release 1.2, on commit 5f6270d, built the same layouts and passed
   the partition's sign-off, and the top's sign-off failed only its record check. The top's power in the record had
   been renewed from a sign-off run with --only power on the same layout, which read 101.1 mW, while a whole run
   reads 107.0 mW. The record was put back to release 1.1's figure, the top's sign-off passed on the same layout in
   the same checkout, and this run on af87752, which differs from 5f6270d in the record and one own check's
   pattern, replaced it as the release run. The record now holds this layout's figures from a recorded run
   (section 6).
2. One of release 1.1's four survivors is still open, #109. make proof-reg-rules proves that it keeps every stated
   rule of the register ring, so no test written from the specification can see it, and make proof-reg-differ shows
   that it is not equivalent (section 4). Sign-off's own proofs of #2 and #10 did not finish within their time in this run, so it counted
   them as survivors, although make proof-hdr-check and make proof-fifo-entry prove them.
3. The memories have typical timing views only, so every path into or out of a bank, the handler map or a ring-state
   macro is an estimate at SS and FF, the worst setup path among them. Their hold margins rest on the same views.
4. Capture mode is not timed (specification, section 17.4). The scan shift simulation covers shift, and the capture
   masks list the flops that take data from another functional clock.
5. The centred floorplan (TOP_FLOORPLAN=centred) with the new clock structure failed only the record check of its
   sign-off, whose figures are the spread top's (section 7). It is not a release layout.
6. The wall time was measured with proof runs and, from the top's own checks on, the recorded sign-off run on the
   same machine.
7. CI (.ci/run on a clean clone of 6dc05a3, the commit that records this run, with an empty HOME) passed all 11
   steps in 1,022 s on an otherwise idle machine, under the 20 minutes aimed at. On ccac78e, which adds the register
   ring proofs of section 4 and their records and changes none of CI's steps, it passed all 11 in 1,160 s, also on
   an idle machine, which leaves 40 s of the 20 minutes. The same steps took 1,022 to 1,120 s in the earlier runs.

6 Hand-off and record
=====================

In the same checkout, after the run, ``make handoff``, ``make hold-reports``, ``make check-hold-reports-negative``,
``make pin-order``, ``make integration-tables`` (each with HANDOFF_RUN='release 1.2') and ``make
check-handoff-negative`` ran in 7 minutes, and each passed. Every read-back of both levels' views passed, and the
netlist read-back counted 0 cells whose outputs reach nothing at the top and 0 at the partition. The negative cases
failed as they must, the top's netlist read-back among them on a copy with one unloaded buffer::

  FAIL           1 cells whose outputs reach nothing, such as unloaded_buffer

The hold tables are those of the run record 'hold closure', section 7, and the integration notes carry the regenerated
pin order, scan chain, clock insertion and supply pin tables of this run. The README's picture was drawn from this
run's final DEF.

The top's record (runs/signoff.csv) was renewed by ``signoff run signoff/arras_amq.toml -D floorplan=spread -j 8
--record`` on this run's layout, in the same checkout, with its own output folder. That run gave SIGNOFF PASS with 28
checks (the record check is not applicable to a recording run) and the figures below, against release 1.1's record.

=====================  ===========  ===========
Figure                 Release 1.1  Release 1.2
=====================  ===========  ===========
cell_area_um2          10,154.6     10,216
hold_slack_ns          0.005988     0.005028
power_mw               106.387      107.012
setup_slack_ns         0.07962      0.090528
wire_length_um         1.00678e+06  1.02547e+06
=====================  ===========  ===========

The partition's record is unchanged, since its layout is.

7 Centred floorplan
===================

``make arras_amq-final TOP_FLOORPLAN=centred`` built release 1.0's top floorplan with release 1.2's clock structure
from commit fd186b2 in a clean clone, on the partition of this run (copied, byte-identical), in 11 minutes. Its
sign-off, ``signoff run signoff/arras_amq.toml -D floorplan=centred -j 8``, ended as below, and every own check that
reads the top passed (hold buffers, threshold shares, clock trees and flat timing in both modes, channels, floorplan
checks, hung pins).

::

  SIGNOFF FAIL arras_amq (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

The record check compares the spread top's record, so the centred top's die (73,388 um2), core area, setup slack and
wire length are outside its 2%. Its figures are listed below against release 1.2's.

==============================================  ===========================  ===========================
Figure                                          Release 1.2, spread          Centred, same clock structure
==============================================  ===========================  ===========================
setup, func, SS, ps                             +90.5                        +63.1
hold, func and shift, FF, flat, ps              +5.0                         +6.2
core_clk skew across levels, SS / TT / FF, ps   69.6 / 49.2 / 42.1           65.1 / 47.2 / 41.5
core_clk insertion, SS, ps                      455.5                        503.2
worst clock-tree edge, SS, ps                   53.5                         56.1
hung pins, largest difference, SS, ps           7.4                          9.7
hold buffers                                    6.12%                        7.00%
SLVT share                                      3.5%                         6.7%
IR drop, VDD / VSS                              1.13% / 1.17%                1.35% / 0.98%
power, TT, workload, mW                         107.0                        107.1
die area, um2                                   63,266                       73,388
==============================================  ===========================  ===========================

The same clock structure therefore serves both floorplans without a second one, and the centred floorplan stays in the
flow as the way to rebuild release 1.0's outline.
