====
Runs
====

Each run that decided something is listed below, newest last, with the stage it reached and
its figures at the slow corner for setup and the fast corner for hold. A record of each is in
this folder under the name in the last column.

==========  =========  =========  ======  =======  ========  ======  ============  ========================
Level       Stage      WNS (ps)   TNS     Hold     Overflow  DRC     Area (um2)    Record
==========  =========  =========  ======  =======  ========  ======  ============  ========================
amq_port    place      +263.7     0       -        -         -       3,177.0       first_synthesis.rst
arras_amq   place      +104.6     0       -        -         -       42,561 (a)    first_synthesis.rst
amq_port    cts        +138.4     0       +6.0     -         -       3,579.8 (b)   amq_port_signoff.rst
amq_port    final      +160.7     0       +7.0     0         0       3,327.8       amq_port_signoff.rst
amq_port    final      +154.4     0       +5.8     0         0       - (c)         amq_port_early_inputs.rst
arras_amq   final      +6.4       0       +5.8     0         0       13,416        arras_amq_first_signoff.rst
arras_amq   final      +8.8       0       +4.4     0         0       13,544.9      arras_amq_second_signoff.rst
arras_amq   final      +63.3      0       +5.8     0         0       10,244.1      arras_amq_third_signoff.rst
arras_amq   final      +12.9      0       +4.5     0         0       10,268.6      arras_amq_fourth_signoff.rst
arras_amq   final      +5.8       0       +6.1     0         0       10,234.0      arras_amq_fifth_signoff.rst
amq_port    final      +187.8     0       +6.2     0         0       3,306.2       clean_checkout_signoff.rst
arras_amq   final      +74.5      0       +5.7     0         0       10,251 (d)    clean_checkout_signoff.rst
arras_amq   final      +52.0      0       +3.8     0         0       10,334.1      clean_checkout_signoff.rst
arras_amq   route      +7.0 (e)   0       -        failed    -       9,204 (f)     area_recovery.rst
arras_amq   final      +38.6      0       +6.5     0         0       10,154.2      area_recovery.rst
arras_amq   final      +69.5 (e)  0       +4.9     0         0       10,229.0      area_recovery.rst
arras_amq   final      +51.4 (e)  0       +5.2     0         0       10,155 (g)    area_recovery.rst
arras_amq   final      +60.1 (e)  0       +5.6     0         0       -             area_recovery.rst
arras_amq   final      +79.6      0       +6.0     0         0       10,154.6      area_recovery.rst
amq_port    final      +187.8     0       +6.2     0         0       3,306.2       release_1_1.rst
arras_amq   final      +79.6      0       +6.0     0         0       10,154.6      release_1_1.rst
arras_amq   route      +38.9 (e)  0       -        failed    -       -             release_1_2.rst
arras_amq   final      +58.4 (e)  0       -        9,860     0       10,391 (g)    release_1_2.rst
arras_amq   final      +91.9      0       +5.1     -         0       10,211 (g)    release_1_2.rst
amq_port    final      +187.8     0       +6.2     0         0       3,306.2       release_1_2.rst
arras_amq   final      +90.5      0       +5.0     7,911     0       10,216.0      release_1_2.rst
arras_amq   eco        -241 (e)   -       -        -         0       -             eco_1.rst
arras_amq   final      +37.6      0       +5.0     -         0       10,229        eco_1.rst
arras_amq   final      +41.0      0       +5.0     -         0       10,229.4      eco_1.rst
arras_amq   final      -143 (e)   -       -        -         0       -             eco_2.rst
arras_amq   final      +9.4 (e)   0       +6.3     -         0       -             eco_2.rst
arras_amq   final      +18.9 (e)  0       +9.3     -         0       -             eco_2.rst
arras_amq   final      +34.7      0       +1.6     -         0       10,272.3      eco_2.rst
==========  =========  =========  ======  =======  ========  ======  ============  ========================

(a) Cells and macros of the top at 32 rings, partitions excluded. (b) With the serpentine chains
before the chain order was changed; the run that followed used chains grouped by clock gate.
(c) The early-branch trial, built apart and not taken into the flow. From the second top run on,
WNS and hold are sign-off's own figures, and the area is the top's standard cells alone. The RTL
freeze is recorded in rtl_freeze.rst. (d) The first layout of the clean checkout, which passed
sign-off but missed the own check of core_clk skew across the levels; the row below it is the
release layout, rebuilt from the clock tree stage in the same checkout. The hand-off and its hold
reports are recorded in hold_closure.rst and release_1_0.rst. The six rows from area_recovery.rst are the spread
floorplan's attempts 1 to 6. (e) The flow's figures, for hold too where no sign-off run timed the layout (attempts 4
and 5). Attempt 1 stopped in global routing and gives its clock tree stage's setup and (f) its placed cell area, and
(g) is the flow's cell area. The two rows after them are release 1.1, built from a clean checkout. The five rows from
release_1_2.rst are the clock structure's trials 1, 2 and 4 and release 1.2 itself; trial 1 stopped in global routing
and gives its clock tree stage's setup. From release 1.2 the overflow column counts the gcell edges over the adjusted
capacity after the route stage's repair, which detailed routing then cleared. The three rows from eco_1.rst are ECO
1's first and second patch trials and ECO 1 itself, each an ECO on release 1.2's routed top. The first gives its ECO
stage's setup before repair, and the second failed sign-off's equivalence check. The four rows from eco_2.rst are ECO
2's layout runs 1 to 4 on release 1.3's routed top: the first two RTL forms, which were dropped, the final RTL with the
flow's early and late port latency, and ECO 2 itself.
