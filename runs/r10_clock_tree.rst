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

==========================  =====  ========  ======  ======  ==========  =======  ========
Full outline, CTS stage     Bufs   Skew tree Skew    Mean    Slew tt     Setup    GRT skew
                                   (ps, log) (ns)    (ns)    regs (ps)   (ns)     / overfl.
==========================  =====  ========  ======  ======  ==========  =======  ========
As release 1.0              486    364.5     0.166   3.876   187.3       +0.517   0.265 / 4
``-max_skew 0.455``         400    363.5     0.160   3.658   162.3       +0.371   -
``-may_skew 0``             486    364.5     0.166   3.876   187.3       +0.517   -
``-no_timing``              674    140.1     0.144   3.780   146.3       +0.397   0.136 / 5
``-no_timing``, slew 150    880    66.0      0.092   3.992   99.1        +0.572   0.175 / 9
``-no_timing``, slew 160    734    203.8     0.184   3.583   110.8       +0.393   0.222 / 3
==========================  =====  ========  ======  ======  ==========  =======  ========

Skew and mean are over flip-flops and SRAM clock pins at ss from this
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
