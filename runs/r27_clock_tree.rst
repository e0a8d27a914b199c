.. ===========================================================================
.. r27_clock_tree.rst : release 2.1 clk_smp tree, trials
.. ===========================================================================

==========================================
R27: trials of release 2.1's clk_smp tree
==========================================

1. Method
=========

Every trial started from release 2.0's placement (netlist 2c65778a9f8a,
the placed database of ``make place RELEASE=2.0``) and changed only the
tree stage and what follows. Tree-stage trials (T) ran the tree builder
and read the register arrivals at ss_100C_1v60 on the placement's wire
estimates, about ten seconds each. Whole-flow trials (F) ran ``make final
RELEASE=2.1`` in a working copy with 3 to 8 threads, 1.5 minutes each, and
are judged by the final stage's extracted arrivals, the global route's
overflow and, where run, ``signoff run signoff/gfc_2k_clock.toml --only
clocks,slack,electrical``. The plan is ``doc/floorplan.rst`` section 16.2.

2. Tree-stage trials
====================

Mean, earliest and latest are the flip-flops' rising arrivals at the tree
stage (``clocks.rpt``). T1 to T7 aim the leaves at release 2.0's 0.15 ns
and build without timing, as every tree-stage trial does.

=====  ===============================================  ======  ================
Trial  Tree                                             Mean    Earliest to
                                                        (ns)    latest (ns)
=====  ===============================================  ======  ================
T1     release 2.0's, built from the port                3.966   3.876 to 4.083
T2     plan: root in the band, H-tree to 4 x 2           4.211   3.433 to 4.891
       regions, gates copied per region, each net
       built on its own, then repair_clock_tree
T3     as T2, gated nets built first, then the taps      4.141   3.520 to 4.400
T4     as T3, H-tree to 2 x 1 regions                    4.296   4.100 to 4.491
T5     trunk to the band's middle, gates copied on an    4.412   4.302 to 4.493
       8 x 2 grid, two passes as T3
T6     as T2, but the tree builder builds from the       5.094   5.013 to 5.181
       port (it buffers the top again)
T7     trunk and 8 x 2 copies, built from the port       4.328   4.121 to 4.440
T8     8 x 2 copies alone, leaves at 0.20 ns             4.291   4.028 to 4.423
T9     8 x 4 copies alone                                4.008   3.869 to 4.113
T10    16 x 4 copies alone                               3.999   3.826 to 4.097
T11    release 2.0's, leaves at 0.22 ns                  3.858   3.733 to 3.942
T12    as T11, the tree builder's own gate copies        3.711   3.592 to 3.767
T13    as T12, leaves at 0.20 ns                         3.575   3.419 to 3.693
T14    as T12, with the trunk to the band's middle       3.942   3.889 to 4.030
T15    as T13, root at the pin, built from the port      3.927   3.732 to 4.041
T16    as T15, the port's net left to the root           2.953   2.834 to 3.044
=====  ===============================================  ======  ================

In T2 the root stood in the band, since the channel has no rows, and took
0.40 ns from the port; the five H stages then took 0.56, 0.53, 0.46, 0.34
and 0.25 ns, so that every tap was reached at 2.56 ns. Each region's tree
and the gated trees below it then added 1.1 to 2.0 ns, and no call of the
tree builder balanced one net against another. T15 shows why a root at the
pin alone did not pay: the tree builder buffered the port's net into the
band first and came back down to the root. Told to skip that net (T16), it
reached the first buffers, 700 um away, at 0.54 ns.

3. Whole-flow trials
====================

Mean, earliest and latest are the final stage's flip-flop arrivals on the
extracted wires; WNS and hold are the flow's final figures (the WNS of F12
and F13 is the flow's own scan-enable path, the ``clk_smp`` group read
0.41 and 0.40 ns); overflow is the global route's edges over the adjusted
capacity. All trials repair hold to 0.05 ns. F9 to F19 keep the tree
builder's gate copies and leaves at 0.20 ns unless the row says otherwise.

=====  ============================================  ======  ===============  ======  ======  ====  ======
Trial  Change                                        Mean    Earliest to      WNS     Hold    Ovfl  Cells
                                                     (ns)    latest (ns)      (ns)    (ns)
=====  ============================================  ======  ===============  ======  ======  ====  ======
F1     T12 in the flow, no rule, no balancing        3.725   3.614 to 3.830   +0.852  +0.073  4     35,071
F2     leaves at 0.20 ns, rule on half the levels    3.533   3.364 to 3.697   +0.986  +0.077  6     35,113
F3     leaves at 0.20 ns, no rule                    3.547   3.371 to 3.705   +0.984  +0.075  2     35,135
F4     F2 with balancing on global routes            3.581   3.503 to 3.746   +0.871  +0.075  4     35,134
F5     leaves at 0.21 ns                             3.786   3.576 to 3.911   +0.767  +0.076  6     35,204
F6     F3 with balancing                             3.647   3.496 to 3.807   +0.848  +0.075  4     35,373
F7     F5 with balancing                             3.971   3.783 to 4.109   +0.527  +0.072  5     35,665
F8     F1 with balancing                             3.726   3.622 to 3.952   +0.855  +0.072  4     35,193
F9     F4 with the rule on the root's nets only      3.575   3.502 to 3.729   +0.892  +0.077  4     35,155
F10    root row made in the floorplan, 40 sites      3.072   2.980 to 3.231   +0.473  +0.066  8     35,181
F11    as F10, 60 sites and a power strap            3.358   3.252 to 3.536   +0.367  +0.071  12    34,962
F12    F9 with the root row added at the tree        2.969   2.888 to 3.143   +0.193  +0.076  5     35,133
       stage (``clock_root.tcl``)
F13    F12 built with timing, no skew limit          2.919   2.811 to 3.108   +0.398  +0.074  3     35,207
F14    F12 built with timing, skew limit 0.15 ns     3.254   3.175 to 3.406   +0.984  +0.057  4     35,235
F15    F14 without a rule                            3.259   3.183 to 3.396   +0.968  +0.057  4     35,227
F16    F14 with the rule on half the levels          3.222   3.151 to 3.367   +1.092  +0.058  4     35,184
F17    F16, final global route with 200 rounds       -       -                -       -       4     -
F18    F16 without gate copies                       3.185   3.094 to 3.302   +0.997  +0.057  4     35,070
F19    F16 without balancing                         3.222   3.151 to 3.367   +1.092  +0.058  4     35,184
=====  ============================================  ======  ===============  ======  ======  ====  ======

Sign-off's clocks, slack and electrical checks on some of them:

=====  ========  ==========  ==========  ========  ========  ================
Trial  Skew      Clock slew  Latency     Setup     Hold      Clocks check
       (ns)      at tt (ps)  (ns)        (ns)      (ns)
=====  ========  ==========  ==========  ========  ========  ================
F1     0.228     155.6       3.799       +1.179    +0.064    fail, 4 pins
                                                             over 150 ps
F4     0.244     135.1       3.694       -         -         pass
F6     0.290     135.8       3.704       -         -         pass
F8     0.311     154.8       3.853       -         -         fail, 4 pins
F9     0.231     133.9       3.688       -         -         pass
F14    0.233     120.8       3.276       +1.156    +0.043    pass
F16    0.200     120.6       3.246       +1.277    +0.045    pass
=====  ========  ==========  ==========  ========  ========  ================

The leaf slew of 0.22 ns broke sign-off's 150 ps at tt on four tap-bank
registers (F1, F8), and 0.21 ns or 0.20 ns with balancing moved the tree
further than it gained (F5 to F7). F9 was the best tree from the root in
the band and was signed off whole as R28.

The root row made in the floorplan (F10, F11) moved release 2.0's
placement, and the lanes' adder paths lost 0.4 ns of setup. F10's row
crossed only the channel's ground strap, and its power rail stayed open
(PSM-0039 on both taps), which F11 mended with a power strap over the
whole core height. Added at the tree stage (F12), the row leaves the
placement alone, and its power rail reaches the met5 power strap through a
12 um piece of met4. The tree built without timing then put 0.33 ns of
skew across a lane's adder path (F12, launch 3.112 ns, capture 2.778 ns);
built with timing under a 0.15 ns limit (F14 to F16) the ``clk_smp``
group kept about 1 ns. F16 is release 2.1 (flow at commit 5a795df, final
DEF 529d01fe8974).

4. Left open
============

Every trial left 2 to 12 gcell edges one track over the adjusted capacity,
all with free tracks, at scattered places in the dense logic (F16: (980,
511), (1,670, 559), (1,366, 580) and (731, 607) um). Gate copies (F18),
the rule (F15) and more rounds of the final route (F17) did not change the
count. Release 2.0.1 had 1 edge. Detailed routing completed every trial
that was routed without a violation.

R28, the whole sign-off of F9 (``signoff run signoff/gfc_2k_clock.toml
--record`` at commit 0af293d), passed all 29 checks, but the build folder
was rebuilt with F16 while its later checks ran, so its figures are not
used and its recorded rows were discarded.
