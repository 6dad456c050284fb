==================
Top area recovery
==================

Release 1.0's top is 390.528 x 187.92 um (73,388 um2), and its own cells fill 31% of the rows that the partitions and
macros leave. These runs shrink the top's height on the released partition, whose RTL, layout and views are unchanged,
toward a goal of at most 66,000 um2. Each attempt was judged at placement and global route before it was routed, and
every one that decided something is listed here. The floorplans are derived in the specification, section 20.2, and
reviewed in the design review, R27 to R38. All runs used four threads. Flow figures are the router's own timer on its
own extraction. Sign-off figures come from ``signoff run --only`` on the same layout.

1 Attempts
==========

The attempts are listed below with their main figures. Setup is at SS and hold at FF, both in func mode, and the skew is
core_clk's across the levels at SS with the memories' clock pins included, from the own clock-tree check on sign-off's
extraction.

=======  ==================================  ========  ==========================  ==========  ========  =======  ========  =========
Attempt  Floorplan                           Die, um2  Global route, edges over    Setup, ps   Hold, ps  Hold     Skew, ps  Result
                                                       adjusted capacity (tracks)                        buffers
=======  ==================================  ========  ==========================  ==========  ========  =======  ========  =========
1.0      centred row, bands 12.05 and 19.84  73,388    19,420 (25,414)             +52.0 (s)   +5.4 (s)  6.41%    68.4      released
1        columns between all macro groups,   62,422    failed: 2,074 nets against  +7.0 (cts)  -         -        -         no route
         bands 4.32 and 1.86                           1,291 tracks
2        pairs at the die's ends, logic      64,953    6,740 (14,253)              +38.6 (s)   +6.5 (s)  6.57%    not run   slew miss
         between, bands 8.64 and 4.02
3        as 2, soft blockages in the pin     64,953    17,563 (21,728)             +69.5       +4.9 (s)  6.29%    128.7     skew
         channels
4        as 3, bands 6.48 and 1.86           63,266    5,950 (11,885)              +51.4       +5.2      6.41%    121.2     skew
5        as 3, hang estimates corrected      64,953    14,966 (20,143)             +60.1       +5.6      8.63%    92.8      passes
6        as 4, hang estimates corrected      63,266    6,107 (12,697)              +79.6 (s)   +6.0 (s)  6.37%    92.9      taken
=======  ==================================  ========  ==========================  ==========  ========  =======  ========  =========

(s) sign-off's figure. The other timing figures and the hold-buffer shares are the flow's, but for release 1.0's share,
which is the own check's. The global route figures are the route stage's last pass, and no attempt that was routed left
a detailed-route violation.

2 Attempt 1: columns between the macro groups
=============================================

The first plan spread the four pairs and the centre macros across the row with logic columns between them (34 um at each
end, 21.6 um between the pairs of a side and 43.2 um flanks) and bands of 4.32 and 1.86 um. It placed with +82.5 ps at
SS and kept +7.0 ps after the tree, but global routing stopped:

::

    [WARNING GRT-9012] 14% of the die asks for more than detailed routing can fill, up to 181% near (140.2, 76.4) um.
    [WARNING GRT-1285] 2074 nets must cross the edge of the area from (0.0, 0.0) to (130.5, 159.8) um, but at these
    settings the router counts 1291 tracks across it, so the route can't finish.

Over a bank only M6 runs horizontally, so a cut through a pair has the M6 tracks over the row and those of the thin
bands. The placer spread the logic at its 55% density over every column, the seal timers to the west end and the word
receive units to the east, so that besides the 1,031 bank nets of the west pairs about 900 logic nets crossed the cut at
x = 130.5 um. Release 1.0's cuts through its inner pairs carried 2,395 to 2,666 nets, over bands of 12 and 20 um.

.. image:: images/area_attempt1_place.png
   :width: 600
   :alt: placement of attempt 1 with the logic smeared over every column

3 Attempts 2 to 4: pairs at the die's ends
==========================================

Attempt 2 put pairs 0 and 1 at the west end, behind an 11 um column for the ring node and bridge, and pairs 2 and 3
against the east edge, with all the top's logic in the 203.5 um between the inner pairs. A bank cut then carries its own
side's bank wires, the outer partition's word interface and little else. Global routing on the placed design used the
router's reserve on 7,770 gcell edges, against 9,807 on release 1.0's placement, and the routed layout had no violation.
Sign-off found one slew of 361 ps at SS on a repair buffer's input (limit 320 ps), which the router's own extraction did
not show. IR drop was 1.19%.

Attempt 3 added soft placement blockages over the four pin channels, where the placer had put top registers and seal
timers at the mouths of the bank wires. Setup rose to +69.5 ps, and sign-off passed slack, electrical, routing, power
and IR (1.15% VDD, 1.19% VSS). The own clock-tree check failed at 128.7 ps at SS, as did attempt 4 (the same with bands
of 6.48 and 1.86 um) at 121.2 ps:

::

    FAIL  core_clk skew 128.7 ps in all levels at ss, most 100 ps (earliest u_payload_store.gen_bank[7].u_bank.u_ram/clk,
          latest g_word_rx[0].u_word_rx.g_buffer[0].g_word[1].data[8]$_DFF_P_/CLK)

The banks at the die's ends hang on clock wires of 90 to 130 um, and the tree stage chose their taps by a placement
estimate that reads such wires far slower than routing brings them in. The far banks came in 67 to 82 ps ahead of their
drivers, against the 20 to 60 ps window. The estimate's excess, placement against the routed layout of attempt 3, grew
with the square of the wire's length:

=============================  ==========  ============  ===========  ==========
Hung pin                       Wire, um    Estimate, ps  Routed, ps   Excess, ps
=============================  ==========  ============  ===========  ==========
gen_bank[3] clk                22.2        404.5         396.9        7.6
gen_bank[2] clk                33.9        405.6         391.6        14.0
gen_bank[1] clk                89.6        465.0         427.1        37.9
gen_bank[0] clk                103.8       472.5         419.0        53.5
gen_bank[5] clk                120.1       481.4         415.5        65.9
gen_bank[7] clk                130.2       490.1         415.4        74.7
u_port2 core_clk               61.1        251.4         238.5        12.9
u_port0 core_clk               168.0       285.2         243.8        41.4
u_port3 core_clk               190.5       303.3         241.6        61.7
=============================  ==========  ============  ===========  ==========

A trial that measured the hangs on global routes instead (three passes at each height) did not converge: the targets
moved by up to 40 ps between passes as each new global route moved the register tree's arrivals, and ring state 1 came
out 3 ps after its drivers. It was dropped.

.. image:: images/area_attempt3_final.png
   :width: 600
   :alt: routed attempt 3 with the pairs at the die's ends

4 Attempts 5 and 6: hang estimates corrected
============================================

The tree stage now takes 0.0040 ps per um squared off a memory's hang estimate and 0.0015 off a partition's, fitted to
the table above, before it compares a tap with its target (specification, section 17.5). The centred floorplan keeps a
gain of zero, so release 1.0 builds as before. Every memory then came in 24 to 44 ps ahead of its drivers at SS, and the
skew across the levels fell to 92.8 ps (attempt 5) and 92.9 ps (attempt 6).

Attempt 6, the 162.0 um die, is taken. Against attempt 5 it has the smaller die, fewer hold buffers (6.37% against
8.63%), more setup, and fewer than half as many gcell edges over the adjusted capacity. Its sign-off run gave:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        9 of 9 items passed
    figures: die_area_um2=63266 cell_area_um2=10155 power_mw=100.49 setup_slack_ns=0.07962 hold_slack_ns=0.005988

with IR drop of 1.13% on VDD and 1.17% on VSS, hold of +23.6, +12.3 and +6.0 ps at SS, TT and FF in both modes, and the
own check's skew of 92.9, 76.9 and 66.4 ps at SS, TT and FF. The latest sinks at SS are u_port0's registers (446.5 ps),
whose pin came in about 40 ps after its target, and the earliest is bank 3's clock pin (353.6 ps).

A whole sign-off run of the top on this layout, after the partition's own whole run, then recorded the figures that
the clean checkout is held to:

::

    SIGNOFF PASS amq_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS arras_amq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. image:: images/area_attempt6_final.png
   :width: 600
   :alt: routed attempt 6, the spread floorplan of release 1.1

5 Open items and what was not run
=================================

- The skew across the levels, 92.9 ps at SS, is the thinnest margin of the new floorplan (7.1 ps). The correction of
  the hang estimates is fitted to one layout, and the partitions' hangs still land within about 40 ps of their
  targets.
- Attempts 2 to 5 were not signed off as a whole, and the own checks other than the clock tree were run on attempt 6
  alone, in the sign-off run of release 1.1.
- A floorplan at the topology's floor (155.52 um, 60,735 um2) was not tried, because the bank cut of attempt 6 already
  crosses 1,699 nets against about 1,340 adjusted tracks by the estimate of the specification's section 20.2, and the router uses its reserve there.
- The pin channels stay 10.064 um wide (design review R31).
