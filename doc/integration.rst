=============================
ARRAS-AMQ integration notes
=============================

1 Hand-off
==========

ARRAS-AMQ is handed to chip integration as one hardened top level, arras_amq, which contains four placed copies of the
hardened partition amq_port. Both levels are built from a clean checkout by the Makefile. Corners are SS (0.63 V, 100
C), TT and FF, and modes are func and shift. The top is built with 64 rings, and its outline is 390.528 x 162.0 um
(390.528 x 187.92 um in release 1.0). The partition's outline is 89.856 x 58.32 um.

1.1 Contents
------------

The target make handoff collects each level's views in build/handoff/LEVEL from the level's final layout as it stands.
It runs no layout stage. It first checks that the content stamp of every stage still matches the stage's input files and
stops if a layout is stale. Each level's folder holds the files below, named after the level.

=========  ===============================  =========================================================================
Item       Files                            Content
=========  ===============================  =========================================================================
database   LEVEL.odb, LEVEL.def             final layout database and DEF
GDS        LEVEL.gds                        merged with the kit's cells, and at the top with the partitions' GDS
LEF        LEVEL.lef                        abstract with outline, signal pins, supply pins on their straps, and
                                            every metal up to the level's top signal layer closed over the die
Liberty    LEVEL_SS.lib, _TT.lib, _FF.lib   func mode, one timing view per corner, each written in a session of
                                            its own from constraints without driving cells
netlist    LEVEL.v                          final netlist, scan stitched, without taps, fill and decap
SPEF       LEVEL_SS.spef, _TT, _FF          extracted as sign-off extracts, with the kit's via resistance
SDC        LEVEL.func.sdc, LEVEL.shift.sdc  each mode's constraints as the level's sign-off configuration names them
manifest   manifest.txt                     size and SHA-256 checksum of every file
=========  ===============================  =========================================================================

The partition's LEF and Liberty are the files that the top was built and signed off with, copied unchanged. The kit
has one set of wire rules, so the three SPEF files of a level hold one extraction. The SDC files source sign-off's
helper (/opt/signoff/sdc.tcl), which counts each port budget from the mean clock arrival at the registers behind the
port, and they read the clocks as propagated once ``::clock_tree_built`` is set. The registers behind the top's port
streams and credits lie in the partitions. Where a partition is read as its timing view, the top's functional SDC
stands a virtual clock (port_clkN_registers) for them, whose source latency is the clock's arrival at the partition's
clock pin plus the partition's mean insertion to its port registers at the loaded corner, from a table generated into
the SDC (SS 169.2, TT 125.3, FF 101.0 ps). Where both levels are read as netlists, the helper finds those registers
itself.

Further hand-off items come from their own targets, as listed below.

=====================  ===========================  ===================================================================
Item                   Target                       Where
=====================  ===========================  ===================================================================
hold reports           make hold-reports            build/handoff/hold, per level, corner and mode (section 1.3)
hold-buffer reports    make hold-reports            build/handoff/hold, per level, by interface and mode
capture mask list      make capture-mask            build/LEVEL/scan/capture_mask.txt (section 5.3)
pin order              make pin-order               section 2.3 below
other generated notes  make integration-tables      sections 5.2, 6.1 and 7.1 below
register map           (written by hand)            the ARRAS-AMQ interface document, section 4
=====================  ===========================  ===================================================================

Every generated table names the run record of the build it was made from. The make variable HANDOFF_RUN gives that
name, and the targets that write tables stop without it.

1.2 Read-back
-------------

The target make handoff also reads each view back as the chip's flow would read it, and fails on a mismatch. The
read-back of each level is listed below.

===============  ===========================================================  ==========================================
View             Read back as                                                 Fails on
===============  ===========================================================  ==========================================
LEF and Liberty  linked into a design of one instance at each corner          a pin in one view only, a pin in another
                                                                              direction, an open pin, an output without
                                                                              a delay arc, a clock pin without tree
                                                                              delays, a metal up to the top signal
                                                                              layer left open, a signal pin off the
                                                                              edge or above that layer
pin lists        the LEF's and Liberty's pins against the port tables of the  a pin missing, added or turned against
                 ARRAS-AMQ interface document, sections 1 and 2               the document, supplies other than VDD and
                                                                              VSS
netlist          linked by LEF alone, at the top with the partition's         a cell without a LEF, an open input pin,
                 hand-off abstract                                            ports other than the abstract's pins
SPEF             each corner's file read onto the netlist                     a driven net without parasitics, a file
                                                                              that differs from sign-off's own of the
                                                                              same layout but for its date
GDS              top cell, boundary and pin labels                            another top cell, an outline other than
                                                                              the abstract's, a shape outside it, a pin
                                                                              without its label
partition views  compared byte for byte                                       a file other than the one the top read
===============  ===========================================================  ==========================================

The target make check-handoff-negative runs each read-back on a copy with one fault: a pin renamed in the top's LEF and
in its Liberty, a cell renamed in the partition's netlist, one net left out of the partition's SPEF, a Liberty file that
is not the one handed on, and the partition's GDS with its top cell renamed. It fails unless every read-back fails.

1.3 Hold reports
----------------

The target make hold-reports times hold on each level's final layout, one session for each corner and mode, with
sign-off's own parasitics where sign-off has read that layout, else with the hand-off's, which are extracted the same
way. The partition is timed alone with its own constraints. The top is timed flat, with the partition's netlist and
parasitics under each instance and the partitions' crossings bounded as the partition's own constraints bound them,
because sign-off times the top with the partitions' views and so sees no path inside them. Each report gives the worst
and total hold slack, the violating endpoints and the worst paths of each interface group. Every endpoint's worst path
goes to the first group whose rule it meets, in the order below.

=====================  ============================================================================================
Group                  Rule
=====================  ============================================================================================
scan chains            the endpoint is a scan input (SI) or a lockup latch, or the path starts at scan_in or ends at
                       scan_out
reset synchronizers    the path starts at a reset port, or starts or ends at a stage of a reset synchronizer
crossings              the launching and the capturing clock differ
macro inputs           the endpoint is a pin of a memory macro
port streams           the path starts at a stream input or ends at the credit output
word interface         the path joins a partition register and a top register, or, in the partition alone, starts
                       at word_ready or ends at a word output
other ports            the path starts at another input or ends at another output
inside partitions      both ends lie inside one partition instance (flat top only)
internal               every other path of the level
=====================  ============================================================================================

Crossings between asynchronous clocks carry no hold check, so their group stays empty. The hold-buffer report splits
each level's hold buffers by interface against the specification's need and by the mode that needs them. Shift mode
needs those between scan flops and those behind scan_in, and func mode the rest. The target also writes both reports as
short tables for a run record (build/handoff/hold/hold_tables.rst), and stops if the hold-buffer check's need for an
interface differs from the specification's. The target make check-hold-reports-negative shows that stop on a copy of the
specification with one need changed.

2 Pins
======

2.1 Top
-------

Pins sit on three edges, in the order below. Each group's first pin is at the west or south end of the group.

=====  ================================================================================================================
Edge   Order
=====  ================================================================================================================
south  per port N, west to east, under u_portN: port_rst_nN, portN_axis_tdata[0..144], port_clkN,
       portN_axis_tdata[145..255], portN_axis_tkeep[0..31], portN_axis_tlast, portN_axis_tvalid, portN_credit.
       Port 0 is the westmost.
north  west to east: db_data[0..63], db_ready, db_valid, axi_araddr[0..14], axi_arburst[0..1], axi_arid[0..3],
       axi_arlen[0..7], axi_arready, axi_arsize[0..2], axi_arvalid, axi_rdata[0..255], axi_rid[0..3], axi_rlast,
       axi_rready, axi_rresp[0..1], axi_rvalid, cons_data[0..31], cons_ready, cons_valid
west   south to north, above the partition row: ring_rst_n, ring_clk, ring_in_valid, ring_in_data[0..7],
       ring_out_valid, ring_out_data[0..7], scan_clk, test_mode, scan_en, scan_in[0..7], scan_out[0..7], core_rst_n,
       core_clk
=====  ================================================================================================================

2.2 Partition
-------------

The partition's pins are ordered as below, so that each stream pin lies above the top pin that feeds it.

=====  ================================================================================================================
Edge   Order
=====  ================================================================================================================
south  west to east: axis_tdata[0..144], port_clk, axis_tdata[145..255], axis_tkeep[0..31], axis_tlast,
       axis_tvalid, axis_credit
north  west to east: word_valid, word_ready, word_first, word_last, word_desc[0..17], word_data[0..52], core_clk,
       word_data[53..127]
west   south to north: port_rst_n, core_rst_n, ring_rst_n, ring_clk, ring_in_valid, ring_in_data[0..7], test_mode,
       scan_en, scan_in[0..7], scan_out[0..7]
east   south to north: ring_out_valid, ring_out_data[0..7]
=====  ================================================================================================================

2.3 Pin positions
-----------------

The layer and position of every signal pin follow from each level's final DEF. The LEF of the hand-off gives the same
shapes.

.. begin generated: pin order (make pin-order)

The tables below are generated by make pin-order from the final DEF of each level, of the run 'ECO 2'. Each row is a run
of pins that follow each other along their edge on one layer, with the first and last pin's centre in um along the edge.
South and north edges are read from west to east, west and east edges from south to north, all from the level's own
origin.

The top arras_amq (390.528 x 162 um) has 1612 signal pins in 64 runs.

=====  ==========================  =====  ==========  =========  =====  ==============
Edge   Pins                        Layer  First (um)  Last (um)  Count  Pitch (um)
=====  ==========================  =====  ==========  =========  =====  ==============
south  port_rst_n0                 M5     1.74        1.74       1      -
south  port0_axis_tdata[0..144]    M5     2.94        46.188     145    0.288 to 0.336
south  port_clk0                   M5     46.524      46.524     1      -
south  port0_axis_tdata[145..255]  M5     46.812      79.836     111    0.288 to 0.336
south  port0_axis_tkeep[0..31]     M5     80.124      89.436     32     0.288 to 0.336
south  port0_axis_tlast            M5     89.772      89.772     1      -
south  port0_axis_tvalid           M5     90.06       90.06      1      -
south  port0_credit                M5     90.348      90.348     1      -
south  port_rst_n1                 M5     100.236     100.236    1      -
south  port1_axis_tdata[0..144]    M5     101.436     144.684    145    0.288 to 0.336
south  port_clk1                   M5     145.02      145.02     1      -
south  port1_axis_tdata[145..255]  M5     145.308     178.332    111    0.288 to 0.336
south  port1_axis_tkeep[0..31]     M5     178.62      187.932    32     0.288 to 0.336
south  port1_axis_tlast            M5     188.268     188.268    1      -
south  port1_axis_tvalid           M5     188.556     188.556    1      -
south  port1_credit                M5     188.844     188.844    1      -
south  port_rst_n2                 M5     199.164     199.164    1      -
south  port2_axis_tdata[0..144]    M5     200.364     243.612    145    0.288 to 0.336
south  port_clk2                   M5     243.948     243.948    1      -
south  port2_axis_tdata[145..255]  M5     244.236     277.26     111    0.288 to 0.336
south  port2_axis_tkeep[0..31]     M5     277.548     286.86     32     0.288 to 0.336
south  port2_axis_tlast            M5     287.196     287.196    1      -
south  port2_axis_tvalid           M5     287.484     287.484    1      -
south  port2_credit                M5     287.772     287.772    1      -
south  port_rst_n3                 M5     298.092     298.092    1      -
south  port3_axis_tdata[0..144]    M5     299.292     342.54     145    0.288 to 0.336
south  port_clk3                   M5     342.876     342.876    1      -
south  port3_axis_tdata[145..255]  M5     343.164     376.188    111    0.288 to 0.336
south  port3_axis_tkeep[0..31]     M5     376.476     385.788    32     0.288 to 0.336
south  port3_axis_tlast            M5     386.124     386.124    1      -
south  port3_axis_tvalid           M5     386.412     386.412    1      -
south  port3_credit                M5     386.7       386.7      1      -
north  db_data[0..63]              M5     118.812     143.004    64     0.384
north  db_ready                    M5     143.388     143.388    1      -
north  db_valid                    M5     143.772     143.772    1      -
north  axi_araddr[0..14]           M5     144.156     149.532    15     0.384
north  axi_arburst[0..1]           M5     149.916     150.3      2      0.384
north  axi_arid[0..3]              M5     150.684     151.836    4      0.384
north  axi_arlen[0..7]             M5     152.22      154.908    8      0.384
north  axi_arready                 M5     155.292     155.292    1      -
north  axi_arsize[0..2]            M5     155.676     156.444    3      0.384
north  axi_arvalid                 M5     156.828     156.828    1      -
north  axi_rdata[0..255]           M5     157.212     255.132    256    0.384
north  axi_rid[0..3]               M5     255.516     256.668    4      0.384
north  axi_rlast                   M5     257.052     257.052    1      -
north  axi_rready                  M5     257.436     257.436    1      -
north  axi_rresp[0..1]             M5     257.82      258.204    2      0.384
north  axi_rvalid                  M5     258.588     258.588    1      -
north  cons_data[0..31]            M5     258.972     270.876    32     0.384
north  cons_ready                  M5     271.26      271.26     1      -
north  cons_valid                  M5     271.644     271.644    1      -
west   ring_rst_n                  M4     65.292      65.292     1      -
west   ring_clk                    M4     66.252      66.252     1      -
west   ring_in_valid               M4     67.212      67.212     1      -
west   ring_in_data[0..7]          M4     68.172      74.892     8      0.96
west   ring_out_valid              M4     75.852      75.852     1      -
west   ring_out_data[0..7]         M4     76.812      83.532     8      0.96
west   scan_clk                    M4     84.492      84.492     1      -
west   test_mode                   M4     85.452      85.452     1      -
west   scan_en                     M4     86.412      86.412     1      -
west   scan_in[0..7]               M4     87.372      94.092     8      0.96
west   scan_out[0..7]              M4     95.052      101.772    8      0.96
west   core_rst_n                  M4     102.732     102.732    1      -
west   core_clk                    M4     103.692     103.692    1      -
=====  ==========================  =====  ==========  =========  =====  ==============

The partition amq_port (89.856 x 58.32 um) has 483 signal pins in 27 runs.

=====  ====================  =====  ==========  =========  =====  ==============
Edge   Pins                  Layer  First (um)  Last (um)  Count  Pitch (um)
=====  ====================  =====  ==========  =========  =====  ==============
south  axis_tdata[0..144]    M5     1.212       44.46      145    0.288 to 0.336
south  port_clk              M5     44.796      44.796     1      -
south  axis_tdata[145..255]  M5     45.084      78.108     111    0.288 to 0.336
south  axis_tkeep[0..31]     M5     78.396      87.708     32     0.288 to 0.336
south  axis_tlast            M5     88.044      88.044     1      -
south  axis_tvalid           M5     88.332      88.332     1      -
south  axis_credit           M5     88.62       88.62      1      -
north  word_valid            M5     1.356       1.356      1      -
north  word_ready            M5     1.932       1.932      1      -
north  word_first            M5     2.508       2.508      1      -
north  word_last             M5     3.132       3.132      1      -
north  word_desc[0..17]      M5     3.708       13.548     18     0.576 to 0.624
north  word_data[0..52]      M5     14.124      44.364     53     0.576 to 0.624
north  core_clk              M5     44.94       44.94      1      -
north  word_data[53..127]    M5     45.516      88.476     75     0.576 to 0.624
west   port_rst_n            M4     1.98        1.98       1      -
west   core_rst_n            M4     3.804       3.804      1      -
west   ring_rst_n            M4     5.628       5.628      1      -
west   ring_clk              M4     7.404       7.404      1      -
west   ring_in_valid         M4     9.228       9.228      1      -
west   ring_in_data[0..7]    M4     11.052      23.724     8      1.776 to 1.824
west   test_mode             M4     25.548      25.548     1      -
west   scan_en               M4     27.372      27.372     1      -
west   scan_in[0..7]         M4     29.148      41.82      8      1.776 to 1.824
west   scan_out[0..7]        M4     43.644      56.316     8      1.776 to 1.824
east   ring_out_valid        M4     9.228       9.228      1      -
east   ring_out_data[0..7]   M4     11.052      23.724     8      1.776 to 1.824
=====  ====================  =====  ==========  =========  =====  ==============

.. end generated: pin order

3 MAC and core rules
====================

Each port MAC must follow the MAC rules of the ARRAS-AMQ specification, section 4.3. In short, port_rst_nN also resets
the MAC's credit count, the MAC takes credits from the 16th port_clkN cycle after release, and the line rate needs the
MAC to send within 4 cycles of a credit.

The handler cores must follow the rules below.

1. A core reads a batch only after its doorbell, at the AXI address that the specification's section 12.2 gives, and
   splits a batch that runs past its ring's end into two bursts.
2. A core returns a head only up to the end of batches it has been sent. A head beyond that is ignored and counted in
   CONS_ERR.
3. db_ready may be held low for any time. Batches then wait in their rings' doorbell slots, and further messages to a
   ring whose slot is full are refused once its next batch is due, so a core that stops taking doorbells stops its
   rings. An open batch whose age has passed meanwhile is sealed after its ring's slot empties, within the wait of the
   specification's section 7.2, however long db_ready was low.
4. A core accepts every close reason of the specification's section 12.2. With ECO 1 that includes reason 0 (ring
   full), which any ring gives when a message does not fit while the ring's open batch holds messages, limits or not.
   A reason-0 batch is read and its head returned like any other. ID reads 0x414D5102 with ECO 1 and 0x414D5101 in
   release 1.2, so software can tell which rule applies. ECO 2 leaves the ID at 0x414D5102, so the ID does not tell
   release 1.3 from release 1.4.

The register ring host keeps one frame outstanding and waits up to 128 ring_clk cycles for the response, as the
interface document's section 3.6 says. A frame sent before the previous response has arrived can be dropped without a
response.

4 Reset sequencing
==================

4.1 Reset length
----------------

Each reset must be asserted for at least the length below with every clock running. The length covers the slowest
synchronizer that must see the reset and the register handshake that it must return to idle, with margin for the
phases of three asynchronous clocks (ARRAS-AMQ specification, section 16.3).

===========  ========  ======================================================
Reset        Minimum   Periods of each clock
===========  ========  ======================================================
core_rst_n   100 ns    90 core_clk, 19.5 port_clkN, 10 ring_clk
port_rst_nN  100 ns    90 core_clk, 19.5 port_clkN, 10 ring_clk
ring_rst_n   100 ns    90 core_clk, 19.5 port_clkN, 10 ring_clk
===========  ========  ======================================================

4.2 Order
---------

At power-up all resets are asserted together and may be released in any order. The configuration then follows this
order.

1. Wait for STATUS bit 0 (initialization done), which is set within 300 core cycles of the release of core_rst_n.
2. Write CONTROL if a tick period other than 1 us is wanted.
3. Write RING_LIMITS and RING_AGE of every ring in use. Every ring that a handler will name needs a non-zero age
   limit or a small enough count limit, as section 4.1 of the interface document states. In release 1.2 a full ring
   without them stops the ports that send to it. With ECO 1 the ports keep running, since a message refused for room
   closes the ring's open batch, but the last batch of such a ring waits until later traffic to it is refused.
4. Write the handler map through HMAP_INDEX and HMAP_DATA.

A port reset may be applied alone at any time, and the other ports and the top keep running. A core reset alone
clears the handler map and every ring, so steps 1 to 4 are repeated after it. Messages that the MACs sent during a core
reset on credits they held are delivered as soon as the initialization walk ends. The handler map is then all zero,
so these messages, and any others that arrive before step 4 is done, are dropped and counted in DROP_HANDLER.

5 Scan
======

5.1 Hook-up
-----------

Each level has 8 chains. At the top, chain i runs from scan_in[i] through the top's own flops and then through u_port0
to u_port3 to scan_out[i]. A lockup latch follows each change of clock tree, so the chains shift safely at 100 MHz on
scan_clk. Shift needs test_mode and scan_en high. scan_clk enters at the top's scan_clk pin, and test_mode makes the
clock mux at each clock entry (core_clk, port_clk0 to port_clk3, ring_clk) select it, so scan_clk reaches every flop of
both levels through the functional trees. The partition has no scan_clk pin, and its shift mode takes scan_clk on its
core_clk, port_clk and ring_clk pins. In func mode test_mode and scan_en must be low.

The scan hook-up must also keep to the rules below.

1. scan_in[7:0] takes an input budget of 5,000 ps on scan_clk. Each chain ends on a lockup latch that opens on the
   falling edge, so scan_out[7:0] moves half a period late and its output budget is 2,500 ps.
2. scan_clk is held low during functional operation.
3. core_clk, port_clk0..3 and ring_clk are stopped low during shift. The clock muxes are mapped from plain logic, so
   the clock that a mux does not select must be still.
4. Every reset is held inactive during shift.

5.2 Chains
----------

The reset synchronizers' flops have an asynchronous reset and no scan twin, so they stay off the chains.

.. begin generated: scan chains (make integration-tables)

The chains below are generated by make integration-tables from the chain reports of the scan stitch, or of the ECO stage
that added flops to the chains, and the capture mask lists of the run 'ECO 2'. A chain's length counts its flops, which
is its number of shift cycles; the lockup latches add none. Each partition segment at the top is that partition's own
chain of the same number.

=========  ======  ==============  =================================  ==================
Level      Chains  Flops a chain   Reset synchronizer flops left off  Capture mask flops
=========  ======  ==============  =================================  ==================
arras_amq  8       4,764 to 4,769  14                                 84
amq_port   8       712 to 713      12                                 347
=========  ======  ==============  =================================  ==================

The order of each chain from scan_in to scan_out is listed below, with the shift time at 100 MHz.

=========  =======  ===============================================================  =====  =======  ==========
Level      Chain i  Order from scan_in[i] to scan_out[i]                             Flops  Lockups  Shift (us)
=========  =======  ===============================================================  =====  =======  ==========
arras_amq  0        1,907 core_clk, lockup, 10 ring_clk, lockup, u_port0 to u_port3  4,769  14       47.7
arras_amq  1        1,907 core_clk, lockup, 10 ring_clk, lockup, u_port0 to u_port3  4,769  14       47.7
arras_amq  2        1,907 core_clk, lockup, 10 ring_clk, lockup, u_port0 to u_port3  4,769  14       47.7
arras_amq  3        1,907 core_clk, lockup, 10 ring_clk, lockup, u_port0 to u_port3  4,769  14       47.7
arras_amq  4        1,906 core_clk, lockup, 11 ring_clk, lockup, u_port0 to u_port3  4,769  14       47.7
arras_amq  5        1,906 core_clk, lockup, 11 ring_clk, lockup, u_port0 to u_port3  4,769  14       47.7
arras_amq  6        1,906 core_clk, lockup, 10 ring_clk, lockup, u_port0 to u_port3  4,768  14       47.7
arras_amq  7        1,906 core_clk, lockup, 10 ring_clk, lockup, u_port0 to u_port3  4,764  14       47.6
amq_port   0        654 port_clk, lockup, 48 core_clk, lockup, 11 ring_clk, lockup   713    3        7.1
amq_port   1        653 port_clk, lockup, 49 core_clk, lockup, 11 ring_clk, lockup   713    3        7.1
amq_port   2        653 port_clk, lockup, 49 core_clk, lockup, 11 ring_clk, lockup   713    3        7.1
amq_port   3        653 port_clk, lockup, 49 core_clk, lockup, 11 ring_clk, lockup   713    3        7.1
amq_port   4        653 port_clk, lockup, 49 core_clk, lockup, 11 ring_clk, lockup   713    3        7.1
amq_port   5        653 port_clk, lockup, 49 core_clk, lockup, 11 ring_clk, lockup   713    3        7.1
amq_port   6        653 port_clk, lockup, 49 core_clk, lockup, 11 ring_clk, lockup   713    3        7.1
amq_port   7        653 port_clk, lockup, 48 core_clk, lockup, 11 ring_clk, lockup   712    3        7.1
=========  =======  ===============================================================  =====  =======  ==========

.. end generated: scan chains

5.3 Capture mask
----------------

Capture runs with test_mode high and scan_en low, and is not a timed mode. The paths between domains that are
asynchronous in func mode have about 245 ps of skew in capture, so their endpoints must be masked in the patterns. The
target make capture-mask lists them in build/LEVEL/scan/capture_mask.txt, one flop a line with its clock and the clock
that launches into it. It reads each level's placed layout with that level's functional constraints and lists every
register that a path from another clock reaches, so it must be run again after any change of the layout or of those
constraints. The target make integration-tables stops while a list is older than its layout. The lists' lengths are
given in section 5.2.

5.4 Shift timing at the chip
----------------------------

The hand-off's Liberty views hold func mode only, so shift mode is timed on the netlists. The chip reads the top's
hand-off netlist and the partition's netlist under u_port0 to u_port3, with each level's SPEF (the partition's under
each instance), and the top's shift constraints (arras_amq.shift.sdc). These create scan_clk at 100 MHz on the
scan_clk pin, hold test_mode and scan_en at 1, hold the functional clocks at 0 and the resets inactive, and exclude the
scan flops' D inputs, which no flop captures while scan_en is 1. The top's pins are budgeted on scan_clk from the mean
arrival over both levels' registers: 5,000 ps for every input, and 2,500 ps for scan_out. The chip's own paths to
scan_in and from scan_out then take the rest of the period on each side.

A chip that times the block as its views in shift mode sees only the top's own registers, whose mean scan_clk arrival
lies up to 110 ps (SS) after the mean over both levels (ARRAS-AMQ specification, section 17.1). The shift constraints
then move scan_in's hold bound 110 ps earlier, and the flat timing needs no offset. The scan_clk insertion at each
corner is listed in section 6.1.

6 Clocks
========

The block's port budgets count from the mean clock arrival at its registers. The chip's timing must therefore add the
block's own insertion at each corner (section 6.1) to the clock's arrival at the block's pin. For the port streams and
credits that insertion is the port_clkN row of section 6.1, which runs through the top's tree into the partition's
port registers. The insertion and skew
that the block meets are listed below.

=============  ============================  ========================================================
Clock          Insertion, most               Skew, most
=============  ============================  ========================================================
core_clk       595 ps, pin to any flop or    80 ps in a partition, 100 ps across the levels, word
               macro                         interface registers within 30 ps
port_clk0..3   350 ps                        80 ps in a partition
ring_clk       not limited                   80 ps in a partition
scan_clk       not limited                   not limited
=============  ============================  ========================================================

Register clock pins at ports lie within 30 ps of their clock's mean arrival. The four clock kinds are asynchronous to
each other, and the block has no path that needs a phase relation between them. The top's constraints of both modes
hold every pin of its clock trees, the partitions' clock pins and the memories' included, to an edge of 60 ps
(set_max_transition -clock_path), which the top meets at every corner (own clock check, run record 'release 1.2').

6.1 Insertion
-------------

The top's timing views also carry each clock pin's early and late tree delay, so a chip that reads them can balance its
own tree against the block's.

.. begin generated: clock insertion (make integration-tables)

The clock insertion below is generated by make integration-tables from the hold reports of the run 'ECO 2', each corner
timed in a session of its own with sign-off's parasitics. Each cell gives the earliest, mean and latest arrival in ps
from the clock pin at the register and macro clock pins, midway between early and late arrival. The top is timed flat,
so its figures reach into the partitions.

Clock insertion of the top arras_amq:

=========  =========  =====  =====  ===============  ===============  ===============
Clock      Pin        Mode   Sinks  SS               TT               FF
=========  =========  =====  =====  ===============  ===============  ===============
core_clk   core_clk   func   16851  388 / 439 / 458  294 / 328 / 343  238 / 265 / 281
port_clk0  port_clk0  func   5227   252 / 257 / 262  186 / 191 / 196  150 / 155 / 160
port_clk1  port_clk1  func   5227   252 / 257 / 262  186 / 191 / 196  149 / 155 / 160
port_clk2  port_clk2  func   5227   252 / 257 / 262  186 / 191 / 196  150 / 155 / 160
port_clk3  port_clk3  func   5227   252 / 257 / 262  186 / 191 / 196  150 / 155 / 160
ring_clk   ring_clk   func   462    326 / 329 / 339  248 / 251 / 254  203 / 206 / 209
scan_clk   scan_clk   shift  38221  334 / 446 / 499  248 / 335 / 374  201 / 273 / 310
=========  =========  =====  =====  ===============  ===============  ===============

Clock insertion of the partition amq_port:

========  ============================  =====  =====  ===============  ===============  ===============
Clock     Pin                           Mode   Sinks  SS               TT               FF
========  ============================  =====  =====  ===============  ===============  ===============
core_clk  core_clk                      func   394    168 / 169 / 171  122 / 124 / 128  96 / 99 / 103
port_clk  port_clk                      func   5227   177 / 182 / 188  129 / 134 / 139  102 / 107 / 112
ring_clk  ring_clk                      func   94     58 / 59 / 60     44 / 45 / 46     35 / 36 / 37
scan_clk  core_clk, port_clk, ring_clk  shift  5715   58 / 179 / 188   44 / 132 / 139   35 / 105 / 112
========  ============================  =====  =====  ===============  ===============  ===============

.. end generated: clock insertion

7 Power
=======

The block has one supply, VDD, and ground, VSS. It is fed on M9 at feed points 40 um apart in both directions for each
rail, VDD at x = 16 + 40i and VSS at x = 36 + 40i, both at y = 15 + 40j (section 22.1 of the specification). Under
each feed point three M9 straps of the point's net, 1.8 um wide and 4 um apart, run the height of the die, and the
chip's bumps or grid connect to them there. M8 and M9 over the block carry only power.

The load is about 107 mW at the typical corner on the workload, about 153 mA at 0.7 V, of which the macros draw 87 mW
(section 22.2 of the specification). The macro figures are estimates from their typical-only views. The block's static
IR drop is at most 3% of the supply from its feed points, shared as 2% at the top and 1% in each partition, because
the drops of the two levels add. The top uses 2% of the 3%, from the feed points through the M9 and M8 mesh and M7 to
the partitions' M6 supply pins and its own cells. The chip's own drop up to the feed points is outside this budget.

7.1 Supply pins
---------------

The top's supply pins are its M9 straps, and the partition's are its M6 straps, which the top reaches through M7.

.. begin generated: supply pins (make integration-tables)

The supply pins below are generated by make integration-tables from the final DEF of each level, of the run 'ECO 2'.
Each row gives one net's straps on one layer, with their centres in um from the level's origin.

=========  ===  =====  ======  ==========  =============  =====================================================
Level      Net  Layer  Straps  Width (um)  Direction      Centres (um)
=========  ===  =====  ======  ==========  =============  =====================================================
arras_amq  VDD  M9     30      1.8         vertical, x    groups of 3, 4 apart, starting at 12 to 372, every 40
arras_amq  VSS  M9     27      1.8         vertical, x    groups of 3, 4 apart, starting at 32 to 352, every 40
amq_port   VDD  M6     11      0.288       horizontal, y  2.814 to 56.814, every 5.4
amq_port   VSS  M6     11      0.288       horizontal, y  2.43 to 56.43, every 5.4
=========  ===  =====  ======  ==========  =============  =====================================================

The static IR drop that sign-off measured on the same layouts is listed below against each level's share of the 3%
budget.

=========  ========  =====================
Level      Share     Sign-off's worst drop
=========  ========  =====================
arras_amq  2% of 3%  1.17% (8.18 mV)
amq_port   1% of 3%  0.11% (0.80 mV)
=========  ========  =====================

.. end generated: supply pins

8 Estimates
===========

The kit's memory macros have typical views only. Every figure that rests on them is an estimate: the macros' timing
at SS and FF, which the constraints derate by 10% early and late, the macro power, which sign-off adds to at 6 mW a
bank and 2 mW for each other macro, and the IR drop that this power causes. The top's timing views include the macros
under the same derate, so the chip inherits the estimate. The hold and hold-buffer reports of section 1.3 rest on
them too, on the macro inputs and on the macro outputs' short paths into the read muxes.

9 Known weaknesses
==================

The limits below are known and not mended in this hand-off.

1. The timing-view writer leaves out path exceptions given with -through or -to, so the top's views time such paths
   as ordinary ones. The top's functional constraints have one, the false path to scan_out, so the views give
   scan_out an arc in func mode, where nothing samples it.
2. The views model func mode only. Shift mode must be timed on the netlists (section 5.4), and capture mode is timed
   nowhere (section 5.3).
3. Sign-off times the top with the partitions as their views, which leave out every path inside a partition. The
   flat hold reports of section 1.3 cover them, and their worst slack can lie a few ps below sign-off's figure. They
   run on the router's timer, which reads the stream inputs' hold about 2 ps worse than the sign-off command's timer
   does on the same parasitics.
4. The router's own extraction gives 8.5% (top) to 11% (partition) more net capacitance than sign-off's, so the
   layout stages read the worst setup endpoints 3 to 15 ps below sign-off's figure, on the safe side (the run record
   'clean-checkout sign-off run'). The hand-off's SPEF and hold reports use sign-off's extraction.
5. The hold-buffer share counts the buffers that hold repair names. The port buffers that hold repair turned into
   delay cells keep their own names and stay out of the share. The hold tables list them apart.
6. One mutant of the partition survives the testbench. It holds the port bridge's acknowledge at 1, so that a
   port-domain register read is answered one port_clk cycle earlier and returns its counter as it stood one cycle
   earlier. make proof-reg-differ shows its response leaving ring_out one ring_clk cycle sooner with a count one
   lower, so it is not equivalent, and make proof-reg-rules proves that it keeps every rule that the interface
   document states for the register ring at the partition's ring ports, as the original does (answer within 40
   ring_clk cycles of the request, against 128 for the whole ring). No stated rule fixes the answer's cycle or the
   cycle whose count a read returns, so no test can tell it from a faster register block. Two more are proved to
   change no output, and sign-off, whose own proof of a mutant stops after about a minute, may still count them as
   survivors: the port reset held at 1 at the header check's held final position (make proof-hdr-check) and one port
   FIFO entry's clock gate on the inverted port clock (make proof-fifo-entry, k-induction on six groups of lemmas with
   both clocks free, about six minutes). The three proofs cover functional mode only, with scan_en and test_mode at 0.
7. A seal op granted for a ring's batch reaches I3 three cycles later. If a commit, or with ECO 1 a refusal for room,
   has closed that batch and a new one has opened in between, the seal closes or marks due the new batch at once with
   reason 3, so reason 3 does not prove that a batch reached its age. Release 1.2 has the same race, which ECO 1 makes
   more frequent. The protocol models accept it in their age check and cover it (protocol models document, ECO 1).
8. With ECO 1, batch sizes on every ring depend on how soon the cores return heads: under back-pressure a ring with a
   count limit gets reason-0 batches shorter than its limit. A ring with neither limit nor age seal announces its last
   open batch only when later traffic to it is refused, or when a non-zero RING_AGE is written, which flushes that
   batch however long ago it opened.

