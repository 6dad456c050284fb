=====================================
Run record: first synthesis and place
=====================================

1 What ran
==========

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) at the real clocks, with
NUM_RINGS at its planned 32, and taken through floorplan, power grid, scan swap, global
placement, scan stitch and detailed placement (``make amq_port`` and ``make arras_amq``). The
top used an abstract of the partition written from the partition's placed database, and no
partition timing view, so no path into a partition was timed at the top in this run.

2 Cell counts
=============

The counts from synthesis and placement are listed below. Placed cells exclude taps.

=========  ================  ==========  ===============  ============  =====
Level      Synthesis cells   Registers   Area (um2)       Placed cells  Taps
=========  ================  ==========  ===============  ============  =====
amq_port   13,144            5,715       2,615.2          14,703        804
arras_amq  28,481            11,104      16,653 (11,791   33,668        9,022
                                         of it macros)
=========  ================  ==========  ===============  ============  =====

Four partitions and the top give 81,057 synthesized and 92,480 placed cells against the planned
114,000. The partition came out at about 60% of its 24,000-cell estimate, because its logic is
mostly the FIFO's flops and the CRC trees, and the top at about 160% of its 18,000, because the
assembly buffers (four ports by two buffers by 512 bits) and the per-ring registers dominate.

3 Timing at placement
=====================

Slack at the slow corner with ideal clocks, 5% OCV and the specified uncertainty, after the
placement stage's repair, is listed below.

=========  ==================  ==================  ==================
Level      core_clk WNS (ps)   port_clk WNS (ps)   ring_clk WNS (ps)
=========  ==================  ==================  ==================
amq_port   +263.7              +559.9              +627.0
arras_amq  +104.6              not timed           +811
=========  ==================  ==================  ==================

Both levels meet the bar of this stage (core_clk WNS no worse than -56 ps, 5% of the period)
with TNS 0. At the top, global placement read -22.3 ps (TNS -117.2 ps) before the placement
stage's repair.

4 Decision
==========

The plan sets NUM_RINGS within 16 to 64 so that four partitions and the top come nearest to
114,000 placed cells. The per-ring logic (limits, head, closed end, deadline, flags and doorbell
slot) grows with the ring count while the rest stays, so 64 rings comes nearest and was chosen.
The next run records the counts at 64 rings.

5 Synthesis at 64 rings
=======================

At 64 rings the top synthesized to 39,865 cells (partitions and macros counted as one cell each)
and 15,230 registers, 32,122.8 um2 with the macros, and the partition to 13,187 cells. Four
partitions and the top then hold 92,613 synthesized cells; placement adds the repair, tree and
hold buffers, which the top's layout records.
