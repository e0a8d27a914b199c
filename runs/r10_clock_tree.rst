.. ===========================================================================
.. r10_clock_tree.rst : clk_smp tree of the full outline
.. ===========================================================================

R10: clk_smp tree of the full outline
=====================================

The full outline's clk_smp tree is slower and more skewed than the narrowed
one's, although both dies are 2,488 um wide and the clock pin sits near x =
480 um on the south edge in both. Release 1.2 adds about 100 to 150 clock
gates, so the tree was studied and its stage changed before they land.

Measurement
-----------

``flow/clock_tree_report.tcl`` walks each tree from its port, counts tree
levels, and reports the arrival of the rising edge at ss_100C_1v60 (midway
between early and late arrival, as the port budgets count it) and the
largest slew at tt_025C_1v80. Flip-flops, SRAM clock pins and clock-gate
clock pins are listed apart, and the gates are left out of the register
skew. It reads the SPEF beside a routed database and otherwise estimates
the wires from the placement. Run on the placed database of release 1.0,
which has no tree, it stopped as it must:

.. code-block:: text

   Error: clock_tree_report.tcl, 249 clock_tree_report: clk_smp has no tree: its port drives the sinks directly

The release 1.0 databases read as follows (cts with estimated wires, final
with the extracted SPEF):

.. code-block:: text

   full cts     clk_smp  registers   6430    3.813    3.876    3.978    0.166   9-9
   full cts     clk_smp  gates          2    1.472    1.858    2.245    0.773   3-5
   full final   clk_smp  registers   6430    3.633    3.757    3.939    0.306   9-9
   narrow cts   clk_smp  registers   6430    3.045    3.093    3.127    0.081  10-11
   narrow final clk_smp  registers   6430    2.976    3.051    3.113    0.136  10-11

Cause
-----

The tree builder's log of the full outline shows that it built the tree for
timing and kept back more than the whole skew limit for skew on purpose:

.. code-block:: text

   [INFO CTS-0911] The tree is balanced: 369 ps are kept back for what cells, legalizing and routing may add to a tree with skew on purpose ..., which takes up the limit of 200 ps.
   [WARNING CTS-0912] The tree of clk_smp has a skew of 364.5 ps, and routing may add 199.9 ps. That passes -max_skew.
   [INFO CTS-0102]  Path depth 9 - 9
   [WARNING CTS-0928] By the timer the registers of clk_smp lie 740.1 ps apart, over all ways and edges, derates included.

The narrowed outline, from the same settings, got a deep tree whose far
cells are joined in twos to fours (CTS-0995), 10 to 11 levels and 42.8 ps of
tree skew. The full outline's tree stays at 9 levels with long wires on
each. Its root buffer stands at (653, 5) and drives a single buffer at
(904, 467), whose two branches are the tree of the free flip-flops and a
leaf that feeds both clock gates. The estimator's gate is placed at
(1333, 1085), about 650 um from its driver, which gives the worst gate
clock slew (191 ps at tt, routed). The gates are clocked 1.37 and 2.16 ns
into the tree, and the branches behind them run to the far east: the
latest sinks are the capture SRAMs' clk0 at x = 1483 um and the
correlators at x = 2170 um, 1,700 um from the root, and the earliest are the
tap bank's flip-flops at x = 550 to 610 um beside the trunk. Routing the
long gated branches added 140 ps to the skew between the tree stage
(0.166 ns) and the final database (0.306 ns).

Fix
---

The tree is now built with ``-no_timing`` and its leaves aim at 150 ps at
the slow corner (``-max_slew 0.150``), both from ``clock_tree_options`` in
the settings. Without timing the builder joins far cells in twos to fours
on the full outline too, and the gated branches come within 0.47 ns of
each other at the gates against 0.77 ns before. The slew aim keeps
register clock pins near 100 ps at tt. The settings were chosen from the
log messages above, one change at a time:

==========================  =====  =========  ======  ======  ==========  =======  ========
Full outline, CTS stage     Bufs   Skew tree  Skew    Mean    Slew tt     Setup    GRT skew
                                   (ps, log)  (ns)    (ns)    regs (ps)   (ns)     / overfl.
==========================  =====  =========  ======  ======  ==========  =======  ========
As release 1.0              486    364.5      0.166   3.876   187.3       +0.517   0.265 / 4
``-max_skew 0.455``         400    363.5      0.160   3.658   162.3       +0.371   -
``-may_skew 0``             486    364.5      0.166   3.876   187.3       +0.517   -
``-no_timing``              674    140.1      0.144   3.780   146.3       +0.397   0.136 / 5
``-no_timing``, slew 150    880    66.0       0.092   3.992   99.1        +0.572   0.175 / 9
``-no_timing``, slew 160    734    203.8      0.184   3.583   110.8       +0.393   0.222 / 3
==========================  =====  =========  ======  ======  ==========  =======  ========

Skew and mean are over flip-flops and SRAM  clock pins at ss from this
script with estimated wires; GRT skew is over the flip-flops from the
global-route stage's clock report. The limit of 455 ps is the one that
CTS-0911 names. The slew of 160 ps gave a different and worse tree than
150 ps, so the tree builder's result moves more with the slew aim than the
aim alone explains.

Before and after
----------------

The table compares the release 1.0 trees with the trees rebuilt by this
change from the same placed databases, at the tree stage with estimated
wires. Release 1.0's final figures are added for reference.

=========================  ======  ======  ======  ======  ==========
Tree                       Min     Mean    Max     Skew    Slew tt
                           (ns)    (ns)    (ns)    (ns)    regs (ps)
=========================  ======  ======  ======  ======  ==========
Full, 1.0, cts             3.813   3.876   3.978   0.166   187.3
Full, 1.0, final           3.633   3.757   3.939   0.306   181.7
Full, R10, cts             3.928   3.992   4.020   0.092   99.1
Narrowed, 1.0, cts         3.045   3.093   3.127   0.081   152.3
Narrowed, 1.0, final       2.976   3.051   3.113   0.136   133.7
Narrowed, R10, cts         3.202   3.281   3.335   0.132   103.9
=========================  ======  ======  ======  ======  ==========

Hold met at ff_n40C_1v95 at the tree stage in both (+0.150 ns full,
+0.150 ns narrowed), and setup at ss was +0.572 ns full and +0.178 ns
narrowed (+0.244 ns in release 1.0). The full tree's global route reached
+0.625 ns setup, +0.152 ns hold and flip-flop skew 0.175 ns. The narrowed
tree's reached +0.444 ns setup (+0.761 ns in release 1.0), +0.153 ns hold
and flip-flop skew 0.143 ns (0.138 ns), with 5 gcell edges over capacity (2).

Not run
-------

Detailed routing, extraction and sign-off of the rebuilt trees, so the
routed skew and tt slew of the change are unknown. Its global routes left 9
gcell edges over capacity in the full outline and 5 in the narrowed one,
against 4 and 2 in release 1.0, which detailed routing cleared then.
The trees with the 1.2 clock gates were not built, since that netlist does
not exist yet. The slew figures include the SRAM clock pins, whose timing
rests on typical-only views, and are estimates. They are not the sign-off
command's clock slew figure (147.9 ps full in R08), which reads fewer pins.

Trees with the clock gates of release 1.2
-----------------------------------------

Release 1.2 puts 123 clock gates (sdlclkp, behind ``gfc_clock_gate``) in
front of 3,061 of the 6,493 flip-flops and on the clk0 pin of each of the
seven SRAMs. The tree builder builds through them: a gate is a sink of the
tree above it and the root of a subtree behind it. The trials below were all
built from one placed database of the full outline with the gates, and
measured with ``flow/clock_tree_report.tcl`` on estimated wires. Each trial
is named by its stage folder under ``build/runs``.

Cause
~~~~~

The R10 settings (t0) left flip-flop skew at 0.243 ns, and gate clock pins
at 181.5 ps at tt. Two faults of the tree show in it.

In t0, 352 flip-flops came more than 70 ps after the mean of 3.789 ns.
Of these, 185 sit behind small gates of the register file, monitor and
transmit history (7 to 16 flip-flops each) that the builder delayed with a
lone clkbuf_2 in front of the gate, and their registers came 50 to 140 ps
late. Gates of the same size on a shared clkbuf_16 net met the mean, as did
the larger gates behind a lone clkbuf_2 (output stages 5 and 6). Most of the
other late flip-flops sit behind tap bank gates, two of which got an extra
level. Holding the gates fixed through repair (t6) gave the same tree to the
picosecond, so the repair's resizing of gates plays no part.

The slow gate edges come from where the builder attaches early gates. A
gate with a deep subtree must be clocked early, so it hangs on a net high in
the tree, and those nets are long. In t9 the capture gate and one output
stage gate share a net of 806 um half perimeter driven by a clkbuf_16:

.. code-block:: text

   NET clknet_leaf_4_clk_smp hpwl=806 drv=clkbuf_leaf_4_clk_smp(clkbuf_16 @973,514)
       u_output_stage.g_s3_gate[0].u_gate.u_gate(sdlclkp_4 @1178,522)
       u_capture.u_capture_gate.u_gate(sdlclkp_1 @1291,552)

The leaves' slew aim (LPN-0154) covers register pins only, so nothing
bounds these nets. In t0 the two lane 0 SRAM gates sat on a 479 um net from
a clkbuf_8. The estimator's datapath gate alone clocks 1,808 flip-flops
spread over 1,570 by 760 um, and is reached about 2.6 ns before its
registers (CTS-0927), which sets the depth of the whole tree.

Trials
~~~~~~

The table lists every trial with the tree-stage figures (skew at ss over
flip-flops, SRAM clock pins and both together, largest clock slew at tt,
slack after repair, and clk_smp tree cells). Hold at ff was +0.150 ns, the
repair margin, in every one.

=====  ==========================================  =====  =====  =====  ======  ======  ======  =====
Trial  Change from t0                              Flops  SRAMs  Regs   Slew    Slew    Setup   Cells
                                                   (ns)   (ns)   (ns)   regs    gates   ss
                                                                        (ps)    (ps)    (ns)
=====  ==========================================  =====  =====  =====  ======  ======  ======  =====
1.1    Release 1.1 settings                        0.153  0.131  0.162  147.2   152.8   +0.174  666
t0     None (R10 settings)                         0.243  0.088  0.243  101.7   181.5   +0.509  874
t2     ``-max_skew 0.100``                         0.243  0.088  0.243  101.7   181.5   +0.509  874
t6     Gates held through repair                   0.243  0.088  0.243  101.7   181.5   +0.509  874
t1     ``-distance_between_buffers 150``           0.242  0.109  0.242  101.5   146.4   -2.218  2067
t3     ``-clone_clock_gates``                      0.216  0.066  0.251  100.2   196.7   +0.504  992
t4     ``-max_sink_slew 0.150``                    0.237  0.053  0.239  102.1   177.0   +0.496  1698
t14    ``-sink_clustering_max_diameter 150``       0.243  0.092  0.243  100.4   181.2   +0.616  1628
t18    ``-sink_buffer_max_cap_derate 0.1``         0.215  0.064  0.215  100.9   121.1   +0.400  1179
t21    ``-sink_buffer_max_cap_derate 0.15``        0.212  0.074  0.212  103.0   149.2   +0.487  1130
t7     Timing driven, ``-max_skew 0``              0.277  0.030  0.277  101.3   197.0   +0.458  1092
t8     Timing driven, no skew on purpose           0.175  0.100  0.251  102.2   141.8   +0.190  1350
t12    t8 without clkbuf_2                         0.176  0.033  0.176  101.6   187.1   +0.565  902
t9     No clkbuf_2                                 0.167  0.053  0.167  103.7   195.8   +0.486  1139
t10    t9, clkbuf_4 at every gate before the tree  0.308  0.181  0.326  100.6    99.2   +0.599  1148
t24    t10 with the buffers held                   0.183  0.292  0.292  102.0   196.9   +0.504  1430
t11    t9, clkbuf_8 at 9 slow gates after it       0.368  0.477  0.564  103.6   100.7   +0.538  1148
t13    t11 fed from the net one level up           0.331  0.374  0.401  102.7   114.9   +0.539  1145
t25    t9, slow gates buffered and tree rebuilt    0.165  0.100  0.177   98.9   111.9   +0.472  1069
=====  ==========================================  =====  =====  =====  ======  ======  ======  =====

Under ``-no_timing`` the builder ignores ``-max_skew`` (t2). The buffer
distance and the cap derate bound the long nets only by deepening the whole
tree (latency 7.54 ns in t1, 4.27 ns in t18). Gate copies (t3, 221 of them)
still left the earliest gate at 1.099 ns. Timing driven without skew on purpose
(t8, ``-may_skew 0 -useful_skew 0``) balanced the flip-flops but clocked
the SRAMs up to 76 ps after them. In t10 the gate buffers placed by hand were
resized to clkbuf_1, buf_1, buf_2 and the like. Held (t24), they stayed, but
the builder moved the gates toward their registers, 290 um away from their
buffers in the worst case. A buffer added after the tree (t11, t13) sharpens the edge
but adds a stage to a balanced branch.

Fix
~~~

The tree is built without clkbuf_2 (t9), which takes the flip-flop skew from
0.243 to 0.167 ns. A gate whose clock pin then sees more than 0.180 ns at ss
gets a clkbuf_4 placed beside it and held from resizing, and the trees are
built again around these buffers, for at most four builds. Gates are judged
one by one in a build, so that a gate whose net lost the pins of those
before it is judged on the sharper edge. On the full outline this takes
three builds (t25, the same tree as t20 and t26):

.. code-block:: text

   cts: build 1, u_capture.u_capture_gate.u_gate/CLK at 0.293 ns gets a buffer
   cts: build 2, u_tap_bank.g_tap[9].u_shadow_gate.u_gate/CLK at 0.250 ns gets a buffer
   cts: build 3 leaves no clock gate above 0.180 ns

Eight gates get a buffer in the first build and six in the second. A build
that still leaves a slow gate after the fourth stops the stage. With one
build allowed it stopped as it must:

.. code-block:: text

   Error: cts.tcl, 78 cts: after 1 builds, u_capture.g_bank[0].g_lane[0].u_sram.u_macro_gate.u_gate/CLK still sees a slow edge (0.196 ns)

When all slow gates of a build were collected before any buffer was added
(t22), later builds put other gates on long nets (9, 3, 18 and 16 slow
gates after builds 1 to 4), and the stage stopped.

Before and after
~~~~~~~~~~~~~~~~

The table compares the tree of the R10 settings with the new one, at the
tree stage and after global routing of t0 and t20 (flip-flop skew from the
stage's clock report).

==============================  =========  =========
Figure                          t0         t25
==============================  =========  =========
Flip-flop skew, cts (ns)        0.243      0.165
SRAM skew, cts (ns)             0.088      0.100
Register skew, cts (ns)         0.243      0.177
Mean register latency (ns)      3.789      3.713
Slew tt, registers (ps)         101.7      98.9
Slew tt, gates (ps)             181.5      111.9
Setup ss, cts (ns)              +0.509     +0.472
Hold ff, cts (ns)               +0.150     +0.150
clk_smp tree cells              874        1069
Flip-flop skew, grt (ns)        0.240      0.177
Setup ss, grt (ns)              +0.367     +0.374
Hold ff, grt (ns)               +0.150     +0.150
Overflowing gcell edges, grt    1020       1008
==============================  =========  =========

Both global routes overflow by about a thousand gcell edges, most of them
along the north edge over the estimator's correlators (y = 1118 to 1132 um),
so the overflow comes from the release 1.2 placement and not from the tree.

Not run
~~~~~~~

The narrowed outline, detailed routing, extraction and sign-off. The routed
skew and the sign-off clock slew of the new tree are therefore unknown, and
the narrowed revision has not been shown to converge in four builds. The
routing overflow is open. The SRAM figures rest on typical-only views and
are estimates.

One build on the capped placement
---------------------------------

With the density caps of R12 the placement changed, and the rebuild loop no
longer settled: the full outline still had a gate at 0.186 ns after six
builds, and the narrowed one needed five. The gate clock slew is not among
the sign-off's clock slew items (a routed trial with gate pins at 190 ps
passed its ``clocks`` check), and every gate's enable is timed with its
real clock edge in ``slack``. The loop was therefore taken out, and the
tree is built once, without clkbuf_2, on the capped placement of the full
outline. Figures at the tree stage with estimated wires:

==============================  ============  ============  ============
Figure                          6 builds      3 builds,     1 build
                                (stopped)     last          (chosen)
                                              unbalanced
==============================  ============  ============  ============
Flip-flop skew (ns)             -             0.399         0.142
SRAM skew (ns)                  -             0.650         0.064
Register skew (ns)              -             0.692         0.167
Mean register latency (ns)      -             3.508         3.296
Slew tt, registers (ps)         -             113.1         119.2
Slew tt, gates (ps)             -             113.0         131.4
Setup ss (ns)                   -             +0.244        +0.171
Hold ff (ns)                    -             +0.150        +0.150
==============================  ============  ============  ============

The unbalanced buffers of the second column show why a buffer after the
tree costs skew: each adds a stage to a branch that was balanced without
it.

Outline of these runs
---------------------

The release 1.2 runs of this record (those on the gated netlist) had a die
of 2,468.82 x 1,128.80 um, not the 2,488.14 x 1,139.68 um of release 1.0:
the floorplan still sized the outline from the netlist at 41%, and the gated
netlist is smaller. The floorplan now keeps the outline of RTL freeze
(commit 5efeb49), and the figures of the release runs are those of the
frozen outline. The trials here compare settings on one outline, so their
order holds, but their figures are not those of the release.
