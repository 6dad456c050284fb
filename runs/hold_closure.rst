==========================
Run record: hold closure
==========================

1 What ran
==========

``make -j3 hold-reports HANDOFF_RUN='clean-checkout sign-off run'`` ran in the clean checkout on
the release layouts of the run 'clean-checkout sign-off run', after ``make handoff``. It timed
each level at SS, TT and FF in func and shift mode, one session a corner, on sign-off's own
parasitics (parasitics/CORNER.spef of that run). The partition was timed alone and the top flat,
with the partition's netlist and parasitics under each of its four instances. Sign-off times the
top with the partitions as their views, so the flat figures also cover the paths inside the
partitions. ``make check-hold-reports-negative`` then showed the tables stop on a copy of the
specification with one need changed, as they must. The tables below are the generator's output
(scripts/hold_tables.py), trimmed to the tables.

2 Hold slack
============

Hold slack of the partition amq_port at each corner and mode is listed below in ps, from the final layout of the run
'clean-checkout sign-off run' with sign-off's parasitics, timed alone.

======  ==========  ==========  ==============  ===========  ===========  ===============
Corner  func worst  func total  func violating  shift worst  shift total  shift violating
======  ==========  ==========  ==============  ===========  ===========  ===============
SS      +26.7       0.0         0 of 11,621     +26.7        0.0          0 of 11,683
TT      +13.9       0.0         0 of 11,621     +13.9        0.0          0 of 11,683
FF      +6.2        0.0         0 of 11,621     +6.2         0.0          0 of 11,683
======  ==========  ==========  ==============  ===========  ===========  ===============

Hold slack of the top arras_amq at each corner and mode is listed below in ps, from the final layout of the run 'clean-
checkout sign-off run' with sign-off's parasitics, timed flat, amq_port's netlist under u_port0, u_port1, u_port2,
u_port3.

======  ==========  ==========  ==============  ===========  ===========  ===============
Corner  func worst  func total  func violating  shift worst  shift total  shift violating
======  ==========  ==========  ==============  ===========  ===========  ===============
SS      +23.5       0.0         0 of 78,102     +23.5        0.0          0 of 40,441
TT      +11.5       0.0         0 of 78,102     +11.5        0.0          0 of 40,441
FF      +5.4        0.0         0 of 78,102     +5.4         0.0          0 of 40,441
======  ==========  ==========  ==============  ===========  ===========  ===============

The worst paths of the top at FF in func mode are listed by interface group below, from the
report arras_amq.func.ff.hold.rpt. Each group is decided by the first rule that fits, in the
order given (scan chains, reset synchronizers, crossings, macro inputs, port streams, word
interface, other ports, inside partitions, internal).

::

  group                  endpoints     worst_ps     total_ps  violating
  scan chains                38082          5.4          0.0          0
  reset synchronizers          106         14.0          0.0          0
  crossings                      0            -          0.0          0
  macro inputs                1262         22.4          0.0          0
  port streams                1164          6.6          0.0          0
  word interface               587         32.6          0.0          0
  other ports                  451         12.9          0.0          0
  inside partitions          21719         14.2          0.0          0
  internal                   14731         10.6          0.0          0
  all                        78102          5.4          0.0          0

  Worst hold paths: scan chains
         5.4  u_doorbell.g_slot[45].descriptor[24]$_DFF_P_/QN (core_clk) -> u_doorbell.g_slot[45].descriptor[12]$_DFF_P_/SI (core_clk)
         5.4  u_axi_read.skid_data[1][245]$_DFFE_PP_/QN (core_clk) -> u_axi_read.skid_data[0][248]$_DFFE_PP_/SI (core_clk)
  Worst hold paths: macro inputs
        22.4  u_update_pipe.hmap_enable$_SDFF_PP0_/QN (core_clk) -> u_update_pipe.u_hmap.u_ram/ce_in (core_clk)
        23.5  u_update_pipe.hmap_write_data[27]$_SDFFE_PP0P_/QN (core_clk) -> u_update_pipe.u_hmap.u_ram/wd_in[27] (core_clk)
  Worst hold paths: port streams
         6.6  port0_axis_tdata[241] (port_clk0) -> u_port0/u_stream_in.beat_data[241]$_DFF_P_/D (port_clk0)
         6.6  port3_axis_tdata[241] (port_clk3) -> u_port3/u_stream_in.beat_data[241]$_DFF_P_/D (port_clk3)

Sign-off itself read the top's hold at FF as +5.4 ps in func mode and +3.8 ps in shift mode,
where the flat timing reads +5.4 ps in both. The 1.6 ps in shift lie in the partitions' timing
views, which sign-off reads in their place.

3 Hold buffers
==============

The partition's hold buffers are listed below by interface against the specification's need. They take 50.9 um2, 1.54%
of 3,306.2 um2 of standard cells, against a limit of 8%. Shift mode needs those between scan flops and those behind
scan_in, 126 buffers (7.5 um2, 0.23%), and func mode the rest, 585 buffers (43.4 um2, 1.31%). The port buffers also hold
170 delay cells named input* (10.8 um2) and 150 delay cells named output* (9.6 um2), which the share leaves out.

============================  =======  ==========  =============
Interface                     Buffers  Area (um2)  Need (um2)
============================  =======  ==========  =============
stream inputs                 349      29.2        46.4
word_ready, ring_in, scan_in  11       0.8         2.9
scan shift pairs              116      6.8         83.2
internal                      235      14.1        111.5 (rest)
all                           711      50.9        264.5 (limit)
============================  =======  ==========  =============

The top's hold buffers are listed below by interface against the specification's need. They take 662.7 um2, 6.41% of
10,334.1 um2 of standard cells, against a limit of 10%. Shift mode needs those between scan flops and those behind
scan_in, 4,913 buffers (291.4 um2, 2.82%), and func mode the rest, 4,506 buffers (371.3 um2, 3.59%). The port buffers
also hold 22 delay cells named output* (1.3 um2), which the share leaves out.

====================  =======  ==========  ==============
Interface             Buffers  Area (um2)  Need (um2)
====================  =======  ==========  ==============
macro inputs          29       2.1         73.6
word interface in     134      10.6        34.8
core and ring inputs  13       0.9         12.3
scan_in               25       2.1         1.3
scan shift pairs      4888     289.2       221.8
internal              4330     357.7       496.2 (rest)
all                   9419     662.7       1033.4 (limit)
====================  =======  ==========  ==============

At the top, the scan shift pairs and scan_in take more than the specification's estimate of
their need (289.2 against 221.8 um2, and 2.1 against 1.3), while the total stays at 64% of the
limit. The estimate traces an overrun and does not judge it; the share does.

4 Hold repair before and after
==============================

Hold is repaired after the clock tree, after global routing and, where anything is left, by the
ECO stage on the routed database. The figures at FF from the flow's own reports are below.

=========  =============================  ==========================  ================  ========
Level      Stage                          Before                      After             Inserted
=========  =============================  ==========================  ================  ========
amq_port   clock tree                     345 endpoints violate       met               356
amq_port   global route                   -0.1 ps func                met               355
amq_port   routed, extracted (ECO stage)  +6.8 ps                     nothing repaired  0
arras_amq  clock tree                     1,311 endpoints violate     met               4,783
arras_amq  global route                   -8.3 ps func, -16.4 shift   +5.4 ps both      4,634
arras_amq  routed, extracted (ECO stage)  +5.6 ps func, +4.0 shift    nothing repaired  0
=========  =============================  ==========================  ================  ========

5 Not checked
=============

Capture mode is not a timed mode, and its cross-domain endpoints are only listed for masking
(make capture-mask). The figures through the memories rest on their typical-only views with a
10% derate.

6 Release 1.1
=============

Sections 1 to 5 are release 1.0's. ``make -j3 hold-reports HANDOFF_RUN='release 1.1'`` ran again on the layouts of
release 1.1, after ``make handoff``, in the same way. The partition is release 1.0's byte for byte, and its tables came
out unchanged. The top's tables below are the generator's output, trimmed to the tables.

Hold slack of the top arras_amq at each corner and mode is listed below in ps, from the final layout of the run 'release
1.1' with sign-off's parasitics, timed flat, amq_port's netlist under u_port0, u_port1, u_port2, u_port3.

======  ==========  ==========  ==============  ===========  ===========  ===============
Corner  func worst  func total  func violating  shift worst  shift total  shift violating
======  ==========  ==========  ==============  ===========  ===========  ===============
SS      +23.4       0.0         0 of 78,102     +23.4        0.0          0 of 40,441
TT      +12.3       0.0         0 of 78,102     +12.3        0.0          0 of 40,441
FF      +6.0        0.0         0 of 78,102     +6.0         0.0          0 of 40,441
======  ==========  ==========  ==============  ===========  ===========  ===============

The worst paths of the top at FF in func mode are listed by interface group below, from the report
arras_amq.func.ff.hold.rpt.

::

  group                  endpoints     worst_ps     total_ps  violating
  scan chains                38082          6.0          0.0          0
  reset synchronizers          101         14.0          0.0          0
  crossings                      0            -          0.0          0
  macro inputs                1262         17.9          0.0          0
  port streams                1164          7.3          0.0          0
  word interface               588         32.7          0.0          0
  other ports                  433         19.5          0.0          0
  inside partitions          21720         14.2          0.0          0
  internal                   14752         11.3          0.0          0
  all                        78102          6.0          0.0          0

Sign-off itself read the top's hold at FF as +6.0 ps in both modes, where release 1.0 read +3.8 ps in shift mode.

The top's hold buffers are listed below by interface against the specification's need. They take 646.6 um2, 6.37% of
10,154.6 um2 of standard cells, against a limit of 10%. Shift mode needs those between scan flops and those behind
scan_in, 4,458 buffers (263.4 um2, 2.59%), and func mode the rest, 4,588 buffers (383.2 um2, 3.77%).

====================  =======  ==========  ==============
Interface             Buffers  Area (um2)  Need (um2)
====================  =======  ==========  ==============
macro inputs          419      34.6        73.6
word interface in     9        0.6         34.8
core and ring inputs  4        0.3         12.3
scan_in               22       1.9         1.3
scan shift pairs      4436     261.5       221.8
internal              4156     347.7       496.2 (rest)
all                   9046     646.6       1015.5 (limit)
====================  =======  ==========  ==============

The macro inputs took 419 buffers against 29 in release 1.0, since the corrected hang estimates bring each memory's
clock 24 to 44 ps ahead of its drivers at SS, nearer the lower end of the 20 to 60 ps window, and stay at half the
specification's need. The scan shift pairs again take more than the estimate (261.5 against 221.8 um2), while the
total stays at 64% of the limit.

7 Release 1.2
=============

``make hold-reports HANDOFF_RUN='release 1.2'`` ran in the clean checkout of the release 1.2 run, after ``make
handoff``, and ``make check-hold-reports-negative`` failed on its bad copy as it must. The partition is release 1.1's
byte for byte, and its tables came out unchanged. The top's tables below are the generator's output, trimmed to the
tables.

Hold slack of the top arras_amq at each corner and mode is listed below in ps, from the final layout of the run 'release
1.2' with sign-off's parasitics, timed flat, amq_port's netlist under u_port0, u_port1, u_port2, u_port3.

======  ==========  ==========  ==============  ===========  ===========  ===============
Corner  func worst  func total  func violating  shift worst  shift total  shift violating
======  ==========  ==========  ==============  ===========  ===========  ===============
SS      +25.6       0.0         0 of 78,102     +25.6        0.0          0 of 40,441
TT      +13.1       0.0         0 of 78,102     +13.1        0.0          0 of 40,441
FF      +5.0        0.0         0 of 78,102     +5.0         0.0          0 of 40,441
======  ==========  ==========  ==============  ===========  ===========  ===============

The worst paths of the top at FF in func mode are listed by interface group below, from the report
arras_amq.func.ff.hold.rpt.

::

  group                  endpoints     worst_ps     total_ps  violating
  scan chains                38082          5.0          0.0          0
  reset synchronizers          102         14.0          0.0          0
  crossings                      0            -          0.0          0
  macro inputs                1262         12.4          0.0          0
  port streams                1164          6.1          0.0          0
  word interface               589         36.3          0.0          0
  other ports                  459          7.6          0.0          0
  inside partitions          21720         14.5          0.0          0
  internal                   14724          9.8          0.0          0
  all                        78102          5.0          0.0          0

Sign-off itself read the top's hold at FF as +5.0 ps in both modes.

The top's hold buffers are listed below by interface against the specification's need. They take 624.9 um2, 6.12% of
10,216.0 um2 of standard cells, against a limit of 10%. Shift mode needs those between scan flops and those behind
scan_in, 5,244 buffers (311.4 um2, 3.05%), and func mode the rest, 3,666 buffers (313.6 um2, 3.07%). The port buffers
also hold 4 delay cells named output* (0.3 um2), which the share leaves out.

====================  =======  ==========  ==============
Interface             Buffers  Area (um2)  Need (um2)
====================  =======  ==========  ==============
macro inputs          17       1.0         73.6
word interface in     23       1.6         34.8
core and ring inputs  6        0.5         12.3
scan_in               20       1.9         1.3
scan shift pairs      5224     309.4       221.8
internal              3620     310.5       496.2 (rest)
all                   8910     624.9       1021.6 (limit)
====================  =======  ==========  ==============

The macro inputs took 17 buffers against 419 in release 1.1, since the chains bring each memory's clock 29 to 50 ps
ahead of its drivers at SS (the final stage's clock report), near the middle of the 20 to 60 ps window. The scan shift
pairs take more than release 1.1's (309.4 against 261.5 um2) and more than the estimate, while the total stays at 61% of
the limit.
