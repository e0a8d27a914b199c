.. ===========================================================================
.. r24_clock_eco.rst : release 2.0 clk_smp skew, balanced on routed wires
.. ===========================================================================

=====================================================
R24: clk_smp skew of release 2.0 on the routed layout
=====================================================

1. Starting point
=================

R19 left the ``clk_smp`` register skew of release 2.0 at 0.285 ns against
the 0.25 ns target (``make clock-tree-report``, extracted, ss_100C_1v60),
with sign-off's own skew figure at 0.306 ns. Its cause: each of the 48
tap-bank clock gates clocks 32 registers spread over about 350 by 250 um,
and their branches arrive last, while the datapath gate's 1,808 registers
arrive first. The delay buffers of R19c, put in on global routes, were as
large a step as the target. This attempt worked on that cause in three
ways: tree cells resized in steps smaller than a buffer, delays and sizes
chosen on the extracted wires of the routed layout, and the tap-bank gates
cloned per cluster of their registers. Every run below ran the committed
flow or a working copy of it with 8 threads, from the floorplan on; a
layout to the final stage took 1 to 6 minutes.

2. Estimates against the routed wires
=====================================

The first run resized leaf cells on the global routes (R24a). The
estimate read 0.239 ns there, but the extracted layout read 0.302 ns. The
datapath gate's registers came 0.06 ns earlier once routed (3.879 against
3.944 ns), so that a choice made on the estimate missed. Every later run
therefore balanced the tree in a stage of its own after detailed routing
(``flow/clock_eco.tcl``), which extracts the routed layout, measures each
register, changes the tree, legalizes and routes the changed cells again,
and repeats on the new extraction.

3. Runs
=======

The runs are listed below. Skew is the project's register skew at the
final stage (``make clock-tree-report``, extracted, ss), except where
marked with an asterisk, which is the clock ECO's own measure of its last
pass, taken with three corners loaded; setup and hold are from
``final.rpt``, and
the sign-off columns come from ``signoff run --only clocks,slack,electrical``
on the same layout where it was run. R24e to R24j carry R23b's global
route.

=====  ========================================  =====  ======  ======  ========  ========  ========
Run    Change                                    Skew   Setup   Hold    Sign-off  Sign-off  Sign-off
                                                 (ns)   (ns)    (ns)    skew      setup     hold
=====  ========================================  =====  ======  ======  ========  ========  ========
R21    none (release 2.0)                        0.285  +0.500  +0.129  0.306     +1.170    +0.125
R24a   leaf cells resized on global routes       0.302  +0.510  +0.129  -         -         -
R24b   tree cells resized on the routed          0.250  +0.631  +0.133  -         -         -
       layout, window 0.23 ns, one pass
R24c   as R24b, window 0.21 ns                   0.274  +0.640  +0.118  -         -         -
R24d   as R24c, three passes                     0.223  +0.450  +0.122  (fail)    +1.164    +0.118
R24e   R24d with a slew limit of 0.14 ns at      0.270  +0.466  +0.111  -         -         -
       tt, on R23b's route
R24f   R24e with delay buffers in every pass     0.328* +0.252  +0.064  -         -         -
R24g   R24e with delay buffers in the first      0.241  +0.461  +0.103  0.267     +1.157    +0.089
       pass only
R24h   R24g and hold repaired to 0.15 ns         0.248* +0.384  +0.163  -         -         -
       (2,010 cells)
R24i   R24g and hold repaired to 0.13 ns         0.244  +0.383  +0.149  0.269     +1.155    +0.145
       (1,826 cells)
R24j   R24i with the tap-bank gates cloned,      0.262* +0.324  +0.148  -         -         -
       133 copies, no balancing on global
       routes
=====  ========================================  =====  ======  ======  ========  ========  ========

R24b showed the method: 17 cells resized took the extracted skew to 0.244
ns, and the cells' new wires added 6 ps. A narrower window (R24c) resized
34 cells, and their moves to legal places lengthened wires, so that the
latest registers came 0.03 ns later than measured. Passes of measurement,
change and routing (R24d) converged to 0.223 ns, but sign-off's clock
check failed: clock buffers taken down to ``clkbuf_1`` and ``clkbuf_2``
left 96 register clock pins over the 150 ps slew limit at tt_025C_1v80
(239 ps at most). From R24e on, a size is only taken where every load of
the cell's input and output nets stays within 0.14 ns at the typical
corner, which left sizes alone unable to lift the datapath gate's
registers (0.270 ns).

Delay buffers in front of wholly early branches, with their size chosen
like a tree cell's, lifted them. Placed in every pass (R24f), each pass
measured a later latest register after the previous pass's routing and
added more, and the skew grew to 0.328 ns. Placed in the first pass only
(R24g), 17 buffers, one in front of the datapath gate, and 34 resized
cells gave 0.241 ns. The later branches took hold margin from the paths
into them (sign-off hold +0.089 against +0.125 ns), so the stage ends with
a hold repair at the fast corner on the extracted layout. At a margin of
0.13 ns (R24i) it added 1,826 buffers, and sign-off's hold came to +0.145
ns. The extra passes and the repair also moved the skew from 0.241 to
0.244 ns (0.248 ns by the ECO's own measure).

Cloning (R24j) split each tap-bank gate into three copies of about 11
registers each, placed at their clusters' centres. At the tree stage the
flip-flops then spread over 0.202 ns only, but the SRAM clock pins came
last (0.249 ns with them). The balancing on global routes, sized for the
old tree, put in 282 buffers (0.318 ns), so it was left out, and the
clock ECO ended at 0.262 ns. Global routing left 5 edges over, against 1.
It was not kept.

4. Antennas
===========

The first whole sign-off run of R24i failed its antenna check on one net,
the tie into capture SRAM 0's ``clk1`` pin, which port 1 leaves unused.
R23b's pin regions had moved its route, and it ran 450 um on met4 up the
macro channel to the pin, for a side-area ratio of 11,167 against 400.
The router's own check passed it, because it counts the gate area of a
load gate and a diode that its antenna repair had put on the net. The
flow now ends release 2.0 with an antenna stage (``flow/antenna_nets.tcl``,
``flow/antenna_route.tcl``): the open tool's antenna checker, as sign-off
uses it, lists the nets that break a rule, and each is routed again with
metal bridges alone after its diodes and unread load gates are removed.
The net then runs on met2 and met3, and the check after the stage finds
no violation. The stage's check was seen to fail on the clock ECO's DEF
(``make check-antenna-fails``).

5. Result
=========

R24i is kept, with the antenna stage: 17 delay buffers, 32 tree cells
resized (a 33rd went back to its size in a later pass) and 1,826 hold
buffers on the routed layout. The project's register skew is 0.244 ns,
within the 0.25 ns target, and sign-off's own
``clk_smp`` skew figure is 0.269 ns, from 0.306 ns. With R23b, global
routing leaves 1 edge over, from 8. Sign-off's hold rose from +0.125 to
+0.145 ns, and its setup fell from +1.170 to +1.155 ns, 15 ps less, on a
path inside the estimator whose registers both lie behind the datapath
gate. The mean insertion delay grew from 3.965 to 4.106 ns at ss, 0.128 ns of
it from the 17 delay buffers (``doc/floorplan.rst`` section 15.6). The whole
sign-off of this layout is R25.

Not run: a clock ECO that picks the best pass rather than the last, and
cloning with the ECO's balancing tuned to the cloned tree. The
tap-bank gates' branches still arrive last, and sign-off's skew figure is
still over 0.25 ns.
