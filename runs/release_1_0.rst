=======================
Run record: release 1.0
=======================

1 What is released
==================

Release 1.0 is the top arras_amq with its four amq_port partitions as built by commit 3690ca7
from a clean checkout, in the run 'clean-checkout sign-off run'. Later commits add run records,
documents and the figures that sign-off recorded, and change no input of a layout stage. Both
levels have SIGNOFF PASS and every own check passes on the released layouts:

::

  SIGNOFF PASS amq_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS arras_amq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's lock check passed in a run of its own, and the top's record check was not
applicable because that run recorded its figures (``--record``), as the clean-checkout record
explains. No item is pending in signoff/pending.

2 Hand-off
==========

``make handoff`` wrote the views below in the clean checkout, one folder per level under
build/handoff, and read each back by what would consume it: the LEF and Liberty of each corner
linked as a one-instance design, the pin lists against the interface document's pin tables, the
netlist linked with the LEF, the SPEF of each corner onto the netlist with no driven net left
out, and the GDS's top cell and size against the LEF. All passed, and ``make
check-handoff-negative`` showed each read-back fail on a copy with one fault. The partition's
views are the files that the top was built with, compared byte for byte. Sizes are in MB.

==============================  ==========  ===========  ===============================================
View                            amq_port    arras_amq    Note
==============================  ==========  ===========  ===============================================
Routed database (.odb)          47.6        192.1        OpenROAD database of the final stage
DEF                             24.2        111.4
GDS                             28.1        154.2        the top's with the partitions merged
LEF abstract                    0.08        0.27         pins, obstructions to M6 / M7, supply pins
Liberty SS / TT / FF, func      1.2 each    3.9 to 4.2   one corner a session, no set_driving_cell
Netlist                         2.2         8.2          taps and fill left out
SPEF SS / TT / FF               32.0 each   161.8 each   sign-off's extraction; ASAP7 has one RC set
SDC, func and shift             0.01        0.01         as sign-off read them
==============================  ==========  ===========  ===============================================

Each folder holds a manifest with every file's size and SHA-256. The hold reports and tables are
in build/handoff/hold (run record 'hold closure'), and the pin order, scan chains, clock
insertion and supply tables of the integration notes were generated from these layouts by ``make
pin-order`` and ``make integration-tables``.

3 Closed
========

- Both levels signed off from a clean checkout, in func and shift mode at SS, TT and FF, with
  setup at SS +187.8 ps (partition) and +52.0 ps (top) in sign-off's figure and +52.0 ps in flat
  timing, against the +20 ps aimed at.
- The flow's timing correlates with sign-off's on the worst paths, on the safe side.
- No crossing stands under 'other' for a reset synchronizer's bypass.
- Two of the three mutants that survived at RTL freeze are caught, and the ring node's two
  uncovered lines are excluded as unreachable, with the reason.
- Both outlines lie within the specification's goals (5,240.4 and 73,388 um2).

4 Open
======

- The handler map macro's enable shows at no port, so its stuck-at-1 mutant survives; three
  partition mutants survive for like reasons (the integration notes' known weaknesses).
- The thinnest margin is hold at FF in shift mode, +3.8 ps in sign-off's figure (+5.4 ps flat).
- The memories have typical views only, so every figure on paths through them is an estimate.
- Capture mode is not timed; its cross-domain flops are listed for masking.
- The router's own extraction reads 8.5 to 11% more capacitance than sign-off's.

5 Not run
=========

Silicon, a chip-level timing run with these views, and an LVS with devices (ASAP7 has no LVS
deck here; sign-off traced the metal to the cells' pins) were not run. CI passed all 11 steps on a
clean clone of c154801 with an empty HOME in 1,106 s (and on b9a472a in 1,513 s, with a sign-off
run beside it).
