=================
Run record: ECO 1
=================

1 What ran
==========

ECO 1 is the first functional change after release 1.2, made as an ECO on release 1.2's routed top database. A message
refused at I3 because it does not fit, to a ring whose due flag is clear and whose open batch holds a message, closes
that batch with reason 0 (ring full), or marks it due with that reason while the doorbell slot is full. The top's ID
register reads 0x414D5102. Nothing else changes (specification, sections 8.4, 10 and 12.2, and the interface
document, sections 4.1 and 5). The released rtl/, model/, tb/, constraints and flow are unchanged, and make still
builds release 1.2 from them. The change is three patches in eco/, which make applies to a copy of the sources under
the build folder, with a fourth for the protocol models.

The runs of sections 2 to 6 were made in the working checkout. Its build folder took release 1.2's partition and top
from release 1.2's clean-checkout run of af87752 (final DEF MD5 eb36737031366fd791c85d4bd2d8f5c5 for the partition and
88ca60b4dd56f03571a2c7b148ba8fcb for the top), which make takes as up to date, since their stamps match the unchanged
sources. The ECO was built on them by make, and its final DEF has MD5 03365232513ed55e6cfb45cb1c793e33.

Release 1.3's single ``make signoff SIGNOFF_JOBS=8`` then ran in a fresh clone of commit f09ce32 with an empty build
folder, from 13:38 UTC, beside the other runs of this record. It built the partition, release 1.2's top and the ECO and
signed off all three by 15:52::

  SIGNOFF PASS amq_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS arras_amq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS arras_amq-eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check had no reference copy in the fresh clone. The partition's and release 1.2's final DEFs are byte-identical
to release 1.2's (the MD5s above), the ECO's patch came out the same (366 changed cut inputs, 2 rewired nets, 68 moved
pins, 352 new cells), its frozen table matched the layout, and its final DEF is byte-identical to the working checkout's
(MD5 03365232513ed55e6cfb45cb1c793e33). Every sign-off figure equals that of section 4, and the record check passed
against the rows of runs/signoff.csv. Then every own script passed on release 1.2's top and on the ECO's: hold buffers
(6.11% on the ECO top), threshold shares (3.7%), the clock trees in func and shift, flat timing in func (setup +41.0 ps
at SS, hold +5.0 ps at FF) and in shift (hold +5.0 ps at FF), the channels, the floorplan checks (9 of 9 on each top, 6
of 6 at the partition), the scan shift of every chain of each final netlist (0 mismatches), the capture masks, the
four-state reset simulation (119,882 samples, 0 unknown, on each top) and the hung-pin tables, and both equivalence runs
of make equiv-eco1 passed. The run ended with status 0 at 17:19:44 UTC, after 3 hours 41 minutes beside the other runs
of this record. This is release 1.3.

2 The change and its cone
=========================

2.1 RTL
-------

The RTL patch touches two files. In amq_ring_update the refusal for room is one more term of the close and due
decisions, and its reason is 0 (REASON_FULL, added to amq_pkg). The term reads the batch messages field of the row
that I3 uses, so it sees the bypass, and the due flag of the ring, so a due batch keeps its first reason. The TOP_ID
constant of amq_pkg becomes 0x414D5102. No register is added, and no port, register address or latency changes.

2.2 Cone
--------

The patch is derived by make from two netlists: release 1.2's routed top (final.v) and the synthesis of the patched
RTL with release 1.2's script, constraints and partition view (scripts/eco_patch.py). Both are cut at their registers,
latches, clock gates, macros, partitions and ports, which keep their names, and every net gets a signature from
81,920 random values at the cuts. The cut inputs whose signatures differ are the change's cone. They are listed below.

=========================================================  ========  =================================================
Cut input                                                  Count     Why it changes
=========================================================  ========  =================================================
u_doorbell.slot_full[*] D                                  64        a refusal for room can set the slot flag
u_seal_timers.batch_due[*] D                               64        a refusal for room can set the due flag
u_seal_timers.due_reason[*] D                              128       the due reason can be 0
u_update_pipe.bypass_row[*] D                              35        the closed row (start, counts, sequence)
ring-state macros' wdata_in (both macros)                  70        the same 35 bits of the row written at I3
u_update_pipe.close_valid D, close_reason[1:0] D           3         the close flag and reason at I4
u_ring_node.frame[24], frame[25] D                         2         the ID's two low bits (0x01 to 0x02)
total                                                      366
=========================================================  ========  =================================================

Two routed nets carry most of the cone. Moving the loads of the net that _42244_ drives (the close decision) to the new
close function puts 238 cut inputs right, and moving the loads of remap13817's net (the due decision, a gate that the
router's repair built) puts 60 right. The other 68 cut inputs (64 due reasons, the two frame bits and two more) take
their new cones, copied gate by gate from the new synthesis back to routed nets with the same signature, which are
reused. The patch is then proved: ABC's combinational equivalence check compares the patched routed netlist with the
new synthesis at all 34,066 compared cut inputs, and passed at the first attempt. u_port0's scan_in pins are held out,
as sign-off holds them, since layout feeds them from the chains. The patch report reads::

  changed sinks   366
  rewired nets    2
    loads of _17575_ (_42244_/Y) take a new function, 238 sinks
    loads of _30942_ (remap13817/Y) take a new function, 60 sinks
  moved sinks     68 (0 copied without reuse after a failed proof)
  new cells       352
  reused nets     107
  expected layout figures, before repair
    cells added   352 (0 of them ties)
    cells removed 258 (left without loads in the routed netlist)
    nets changed  960 (352 new, 608 standing nets whose pins change)

2.3 Trials
----------

Two earlier forms of the patch were laid out and dropped. The first copied every changed cone from the new synthesis
back to the registers (839 new cells), which left the I3 path into the ring-state macros at -241 ps before repair,
since the copy repeated the row multiplexers unsized. The second matched the new synthesis against release 1.2's
synthesis instead of its routed netlist (485 new cells) and reached +15.8 ps after repair, but sign-off's equivalence
check found 11 registers whose next state differed (one frame bit, eight due reasons and close_reason). Two causes
were found. Random simulation had matched a few nets that differ only on rare values, and the router's repair had
rebuilt some of the synthesis's gates (remap cells), so that moving the loads of a synthesis net left copies of its old
function behind in the routed netlist. The patch is now derived against the routed netlist itself and proved by ABC
before layout, and a counterexample of a failed proof takes the nets that it tells apart out of reuse.

3 The ECO
=========

3.1 Stages
----------

ECO 1 has three stages in build/arras_amq_eco1, each a database and DEF. eco1 (flow/arras_amq/eco1.tcl) reads release
1.2's final database and its extraction, moves the rewired loads and the changed pins, creates the new cells by name and
master, and removes the cells that the change leaves without loads. Each new cell starts at the centre of the placed
pins on its nets, and legalization moves only new cells, since every standing cell is locked around it. The nets whose
pins changed lose their wires, and incremental global routing and detailed routing route them. The released repair
stage (eco.tcl) then repairs setup below its 20 ps margin and hold below 0, only where those occur, and the released
finish stage writes the final database, DEF, netlist and reports. The GDS merge and the picture are release 1.2's
rules on the ECO's DEF. Partition views are not written again, since the partition does not change.

3.2 Targets and figures
-----------------------

The targets were set from the patch report of section 2.2 before its layout run, and are goals of the ECO's sign-off
configuration: the patch's 352 cells and a tenth more for repair, its 258 unloaded cells and a twentieth more, ten
standing cells moved at most, and three times the 960 nets whose pins change, for the neighbours that the router moves
too (2.5 times in the second trial). Sign-off's frozen check measures the figures against release 1.2's final DEF.

===================  ==========  =============  ================================================================
Figure               Target      ECO 1          Note
===================  ==========  =============  ================================================================
cells added          387         352            the patch's cells; the repair stage added none
cells removed        271         205            dead logic, every one listed in the frozen table (a)
cells resized        none        36             sizes are free under the frozen check's placement rule
cells moved          10          9              standing cells that the repair sized up, and their neighbours
nets rerouted        2,880       1,754          sign-off's count of nets whose wires changed
===================  ==========  =============  ================================================================

(a) The patch report expected 258. The layout removed 53 fewer, and the difference was not traced.

The eco1 stage read the change at SS at -239.9 ps before repair, on the I3 path from u_update_pipe.i3_ring through the
new close term into the due and reason flops, and 66 slew misses on the new nets. The repair stage sized 345 cells (220
up, 3 down, 122 to another threshold) and inserted none, which left +19.1 ps in the flow's figure and +41.0 ps in
sign-off's. Nine standing cells moved by 0.05 to 0.65 um: six that the repair sized up beyond their sites (five
inverters and buffers of the route stage's repair and one inverter of synthesis) and three gates that legalization
shifted beside them. They are listed with the 205 removed cells under frozen.except in
signoff/arras_amq_eco1.frozen.toml, which scripts/eco_frozen.py writes from the two DEFs and ``make eco-frozen-check``
compares with the layout. The ports, pins, pin order, outline and clock tree are unchanged.

The picture below, from ``make eco-picture`` (scripts/eco_picture.py), shows the 352 new cells in red and the 205
removed cells in blue over the die's macros and partitions. Most new cells stand among the flops that they feed, the
seal timers' due flags and reasons and the doorbell's slot flags (x 136 to 153 um, y 127 to 160 um), where most of the
removed cells stood too. The rest lie between them and the update pipeline's I3 logic west of the ring-state macros.

.. image:: images/arras_amq_eco1_cells.png
   :width: 600
   :alt: ECO 1's new cells in red and removed cells in blue on the top's die

4 Sign-off and own checks
=========================

The ECO's whole sign-off ran once on the final layout, with ``--record`` (run of 12:57 to 13:37 UTC, 8 jobs, on the
layout that commit f09ce32's make rules leave as built). Its verdict line was::

  SIGNOFF PASS arras_amq-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The configuration signoff/arras_amq_eco1.toml includes the locked top limits, so every bar is release 1.2's, and
the lock check passed. Equivalence compared the ECO's routed netlist with the patched RTL's synthesis, and the rtl
check with the patched RTL: 15,288 of 15,288 registers' next states, 344 of 344 outputs and 2,631 of 2,631 macro inputs
proved equal in both, with scan_en and u_port0's scan_in held at 0 as for release 1.2. The project's own equivalence
runs agree: the routed netlist equals the patched synthesis (make equiv-eco1, registers free, scan_en and test_mode
held at 0, u_port0's scan_in tied on both sides), and the patched synthesis equals the patched RTL. Gate simulation
passed every bench run on both netlists from three random starts and from all ones.

The figures are listed below against release 1.2's clean-checkout run. Timing, area, power and IR are sign-off's own,
hold buffers, skew, insertion, clock slew, SLVT and channels the own checks'.

==============================================  ===========================  ===========================
Figure                                          Release 1.2                  ECO 1
==============================================  ===========================  ===========================
setup, func, SS / TT / FF, ps                   +90.5 / +213.7 / +273.9      +41.0 / +213.9 / +274.0
setup, shift, SS (scan_out), ps                 +1,931.0                     +1,933.6
hold, func and shift, SS / TT / FF, ps          +25.6 / +13.1 / +5.0         +25.6 / +13.1 / +5.0
hold buffers                                    8,910, 624.9 um2, 6.12%      8,910, 624.9 um2, 6.11%
core_clk skew across levels, SS / TT / FF, ps   69.6 / 49.2 / 42.1           69.6 / 49.2 / 42.1
core_clk insertion, SS, ps                      455.5                        455.8
port_clk insertion, SS, ps                      260.4                        260.4
worst clock-tree edge, SS, ps                   53.5                         53.5
flat timing, func, setup SS / hold FF, ps       +90.5 / +5.0                 +41.0 / +5.0
top cell area, um2                              10,216.0                     10,229.4
die area, um2                                   63,266                       63,266
SLVT share                                      3.5%                         3.7%
channels, um                                    8.64 to 9.07                 8.64 to 9.07
power, TT, workload, mW                         107.0                        107.0
IR drop, VDD / VSS                              1.13% / 1.17%                1.13% / 1.17%
wire length, um                                 1,025,470                    1,045,810
mutants caught, top, all / control              30 of 30 / 20 of 20          30 of 30 / 20 of 20
==============================================  ===========================  ===========================

The worst setup path is now the change's own: u_update_pipe.i3_ring[1] through the I3 close and due decision into
u_seal_timers.due_reason[107], +41.0 ps at SS against release 1.2's +90.5 ps into a ring-state macro's inputs. The 20
ps aimed at holds. Hold, both modes and every corner, is unchanged to the tenth of a ps, and so is the thinnest hold
pair. The ECO added no hold buffer, and the repair's upsizing gave the SLVT share a few tenths of a point. Power and IR
are within the rounding of release 1.2's, and the wire length grew by 2%, mostly the rerouted neighbours. The partition
is release 1.2's, byte for byte, so its figures are those of the run record 'release 1.2'.

The own checks passed on the ECO top (make -k check-metrics scan-sim check-floorplan capture-mask xcheck hung-pins
TOP_ECO=eco1): hold buffers 6.11% of cell area (8,910, none added), SLVT 3.7%,
the clock trees in func and shift with core_clk skew across levels of 69.6 / 49.2 / 42.1 ps and no clock pin over the 60
ps edge limit, flat timing in func (setup +41.0 ps at SS, hold +5.0 ps at FF) and in shift (hold +5.0 ps at FF), the
channels (8.64 to 9.07 um), the floorplan check (9 of 9 on the final DEF), the scan shift of all eight chains through
the ECO's final netlist (4,756 to 4,761 flops, 5,017 shifts each, 0 mismatches), the capture mask (84 of 15,284 flops,
as in release 1.2) and the four-state reset simulation (119,882 samples, 0 unknown, ID read as 0x414D5102). The hung
pins' routed arrivals on sign-off's extraction of the ECO are within 0.1 ps of release 1.2's. They ran from 13:20 to
14:12 UTC beside other runs on the machine.

5 Testbench, models and review
==============================

The bench on the patched RTL has three new runs and keeps the nine of release 1.2, all twelve passing in the sign-off
run above (21 of 21 bench items). Each new run was written from the specification and the change text, apart from the
RTL patch.

==============  ========================================================================================================
Run             What it checks
==============  ========================================================================================================
misconfigured   ring 10 with no limits and RING_AGE 0 under traffic from all four ports, mixed with traffic to rings 11
                to 14 set by the software rule. A watcher fails the run at once if a port with a message waiting sends
                no beat for 500 ns. Every message reaches a doorbell, ring 10's batches are all reason 0, the last
                doorbell follows the last beat within 1,200 ns, and a final RING_AGE write flushes exactly the open
                batch.
refusals        a refusal with the slot full (the batch turns due with reason 0 and closes through the due seal, while
                one-word messages that would fit are refused by the due flag), a due batch that keeps reason 1, a
                refusal to an empty open batch, a refusal in the cycle after a closing commit, and a stale head swept
                against the grant (first grant at or before the head's return edge: refused, and the batch closes with
                reason 0; one edge later: the message fits)
counterexample  the protocol models' stall trace at full size: 29 words, message B refused, the batch closed with 29
                words, 8 messages and reason 0 five edges after B's grant, port 1 taking words again
==============  ========================================================================================================

Existing runs changed only where the change acts. regs and resets read the ID as 0x414D5102. ring_full's ring that
never closed now closes at 8 messages and 32 words with reason 0, and its ring 3 accepts a room close before the age
seal. The reference model accepts reason 0 where the batch reached no limit and a message waiting for the ring did
not fit under the oldest head that the space check can have used. The bench's throughput figures are unchanged
(460.8 Gb/s ingest, 200 Gb/s line rate, 27.4 ns doorbell latency).

On release 1.2's RTL, with the same bench and model, the three new runs fail as they must, and regs, resets and
ring_full fail on the ID and the reason. The misconfigured run's first lines there were::

  BENCH FAIL at core cycle 6822 (7579016): port 0 has sent no beat for 500 ns with a message waiting and 0 credits: the ports have stopped
  run misconfigured: 14 messages committed in 6 batches read and 0 not read, 76 checks, 6822 core cycles

The top's mutant draw on the patched RTL was caught in full, 30 of 30 and 20 of 20 with one more proved equivalent,
and coverage is 859 of 859 lines and 413 of 413 branches, with the one exclusion of release 1.2.

make model ran all 16 runs as expected (release 1.2's nine and ECO 1's seven, 3 threads, 12:50 to 13:17 UTC). With the
ring that has neither limit nor age seal, both models fail on release 1.2's rule, the ring protocol model in a
deadlock and the pipeline model at a refusal with nothing to free its ring, and pass with the change, the ring protocol
model with its liveness proved. Their decisions, figures and traces are in the protocol models document (ECO 1
models), and the pipeline trace is the bench's counterexample run.

The review was given only the requirements, the specification and the change text, and worked 15 cases. Its findings
are R52 to R59 of the design review, with R60 for the hazard itself. Two of them break a plausible build of the change
(a due reason coded as 'not due' at 0, and an I4 close that waits for a commit), and the RTL patch does neither. The
others asked for text, now in the specification's sections 7.2, 8.4, 10 and 12.2 and the interface document's
sections 4.1 and 5.

6 Hand-off and record
=====================

``make handoff hold-reports pin-order integration-tables TOP_ECO=eco1 HANDOFF_RUN='ECO 1'`` wrote the top's views from
the ECO's final database into build/handoff_eco1 (GDS, LEF, netlist, Liberty at SS, TT and FF, SPEF from sign-off's
extraction, SDC) and read each back, with the partition's views as release 1.2's. The hold reports give +25.6 / +13.1 /
+5.0 ps at SS, TT and FF in both modes, as sign-off does. The integration notes' pin tables, scan table, clock
insertion and supply pins were generated from the ECO's layout. Only the run's name and one clock insertion cell
changed (core_clk at TT, 293 / 327 / 342 ps to 294 / 328 / 343 ps). The notes gained reason 0, the revision ID and the
ring rule of ECO 1, and weaknesses 7 and 8.

The sign-off record of ECO 1, 17 figures under the name arras_amq-eco1 in runs/signoff.csv, comes from the whole
recorded run of section 4. Release 1.2's rows stay as they were.

CI now also runs the ECO's design and bench checks (``signoff run signoff/arras_amq_eco1.toml --only
lock,design,bench``, about a minute), and runs the two levels' function checks side by side to make room for them. On a
clean clone of 3628c5b with an empty HOME, .ci/run passed all 12 steps in 1,009 s (14:20 to 14:37 UTC). The machine was
not idle: the clean-checkout run of section 7 was signing off release 1.2's top beside it, at a load average of about
11. On a clean clone of c018698, the commit of this record, it passed all 12 steps in 862 s on an otherwise idle machine
(17:22 to 17:37 UTC), against 1,022 to 1,160 s for release 1.2's 11 steps.

7 What failed or went unchecked
===============================

1. The own checks' figures of section 4 come from the working checkout. The clean-checkout run of section 1 repeated
   them on a byte-identical ECO layout with the same results, and its log holds them.
2. The review ran on the change text while the RTL patch was already drafted, not before it as planned. None of its
   findings needed a change to the patch.
3. The age reason check of ECO 1's pipeline model accepts a batch closed for age by a seal granted for the ring's
   previous batch (design review R55). Release 1.2 has the same race, and the released model shows it once its rings
   hold 3 words. The age bound of the specification's section 10 therefore holds only when no close meets a seal in
   flight. ECO 1 does not change this, and the integration notes list it as weakness 7.
4. ECO 1's run of the released pipeline configuration sends one-word messages to ring 0 only, since the full one took
   320 s against the models' limit of 300 s. On that ring the change never acts.
5. The bench has no directed case for a refusal and an age seal in consecutive cycles, a core reset between a
   refusal's close and its doorbell, or an age write while a batch is due (review items 4, 6 and 13 hold on paper).
   The reference model's reason-0 check assumes that no limit is lowered under an open batch, and no run lowers one.
   A second mutant draw (seed 2, outside sign-off) left 8 of 30 alive, all in release 1.2's logic (clock-gate enables,
   the walk row, reset synchronizer and clock-mux test pins, a header word count of 0, the seal arbiter's in-flight
   flag). They are not mended here.
6. Nine standing cells moved, against a target of ten: six that the repair sized up and three that legalization
   shifted beside them. The frozen table lists them by name with the removed cells.
7. The patch was found in three trials (section 2.3), so its targets of section 3.2 were set before the final patch's
   layout run but after the two earlier layouts.
8. Sign-off timed the ECO with the partition's timing views as release 1.2 wrote them, one corner a session (the
   sign-off command's closing notes). The partition and its views are unchanged.
9. Setup at SS fell from +90.5 to +41.0 ps, on the change's own path. The 20 ps aimed at holds.
