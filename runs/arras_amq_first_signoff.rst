==========================================
Run record: arras_amq first pass to GDS
==========================================

1 What ran
==========

The top was taken at 64 rings from placement through the clock trees, hold repair, routing, the
ECO stage, the final database and GDS with the partition's signed-off layout and views, and
through one whole sign-off run (``signoff run signoff/arras_amq.toml -j 8``, final database of
19:38). The own checks (``make check-metrics``) read the same layout. The verdict was SIGNOFF
FAIL; every miss stands in the pending list.

.. image:: images/arras_amq_final.png
   :width: 600
   :alt: routed arras_amq

2 Figures
=========

The main figures of the run are listed below.

===============================  ============================================================
Figure                           Value
===============================  ============================================================
Setup slack, func SS             +6.4 ps (sign-off, all corners and modes met, 45 of 45)
Hold slack, FF func / shift      +5.8 / +7.6 ps
Flat timing, func                setup +12.5 ps SS, hold +7.7 ps FF (own check, met)
Flat timing, shift               hold -231.5 / -163.7 / -125.6 ps at SS / TT / FF (missed)
core_clk across levels           skew 142.5 ps SS (limit 100), insertion 471.2 ps (limit 595)
Port clocks through partition    231 to 238 ps insertion (limit 350)
Hold buffers                     21,254, 1,530 um2, 11.41% of cell area (limit 10%)
SLVT share                       11.3% (limit 35%)
Cells                            96,151 placed at the top level, 13,416 um2, 63.8% utilization
Die, channels                    390.528 x 187.92 um; 8.64, 9.072, 9.072 um
Router violations, DRC           0, 0 (markers of rules that stock blocks also break aside)
===============================  ============================================================

3 Misses and causes
===================

- The tree's hung_clock buffers share their names with their output nets, so the written final
  netlist does not read back, which stops gatesim, equiv, rtl, structure, crossings and power (and
  ir for want of power), and leaves 25 nets partly annotated. The next run names the nets apart.
- Port registers of core_clk in consume sit 81.6 ps from their mean at SS against 55.6 ps (5% of
  the period); 20 of 573 are over, where the tree reached the consume inputs late.
- 28 pins miss the 320 ps slew limit at SS, on strings of delay cells that hold repair built on
  the stream inputs; a second repair after hold repair inserted 41,857 buffers for edges that no
  limit asks for and was taken out of the flow.
- Hold buffers stand mostly on the 1,160 stream inputs, which the partition's view asks to hold
  67 to 90 ps at its pins, because the top counts the stream budget from the partition's clock
  pin while the specification counts it from the mean arrival at the partition's registers (the
  run record 'early clock for the stream inputs' gives the trial and the two fixes that remain).
- In shift mode scan_clk reaches a partition's three clock pins at different times, while the
  partition's own run assumed they arrive together, so flat shift hold misses inside the
  partitions (synchronizer first stages, the register bridges, the reset synchronizers).
- core_clk skew across levels grew from 83 ps after the tree to 142.5 ps after routing and its
  repairs.

4 Not checked
=============

The power and IR figures of the top were not produced, because the netlist did not read. The
flow's scripts were changed after this run (the second slew repair taken out, the ECO limited to
setup and hold, and scan_in bounded as a crossing in the functional constraints, since the early
check with the partition's views found its path into u_port0 unbounded behind a false path); the committed flow was not re-run to the end in this session, so the next run
starts from it.
