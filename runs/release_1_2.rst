=======================
Run record: release 1.2
=======================

1 What ran
==========

Release 1.2 keeps release 1.1's RTL, floorplan and partition, and changes the top's clock structure (specification,
section 17.5), the testbench's checks and the removal of unloaded cells. Commit @COMMIT@ was cloned into an empty
folder beside an empty build folder, and ``make signoff THREADS=4 SIGNOFF_JOBS=8`` ran once, uninterrupted, in
@WALL@ minutes (@START@ to @END@ UTC). It built the partition and its views, ran the partition's whole sign-off,
built the top from synthesis to GDS, ran the top's whole sign-off and then every own script. The working tree's
trial layouts and a proof helper ran beside it, so the wall time holds that load. The verdict lines were:

::

@VERDICTS@

The partition's final DEF, GDS and timing views are byte-identical to release 1.1's, so the partition stands exactly
as released. The top's final DEF is byte-identical to the one built in the working tree from the same files (trial 5
below). @OWN@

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

@HUNG@

@MORE@
