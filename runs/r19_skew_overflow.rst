.. ===========================================================================
.. r19_skew_overflow.rst : release 2.0 clock skew and route overflow
.. ===========================================================================

=================================================
R19: clk_smp skew and global-route overflow, 2.0
=================================================

1. Starting point
=================

The release 2.0 layout reached the final stage with setup +0.650 ns and
hold +0.126 ns and no router violation, but ``make clock-tree-report``
read a ``clk_smp`` register skew of 0.322 ns against the 0.25 ns target,
and global routing left 7 gcell edges (8 tracks) over the adjusted
capacity. Every run below starts from the same floorplan and runs the
flow's own stage scripts with 8 threads. Each run from global route to the
final stage took about 35 s.

2. Cause of the skew
====================

The arrivals of the final database, grouped by the clock gate in front of
each register, are listed below (ss_100C_1v60, extracted parasitics).

==========================  =========  ===============  ====================
Group                       Registers  Arrival (ns)     Shift, cts to final
==========================  =========  ===============  ====================
Ungated                     1,445      3.847 to 3.981   -0.037 ns
Datapath gate               1,808      3.878 to 3.955   -0.050 ns
Tap bank gates (48)         1,536      3.97 to 4.169    +0.006 ns
Other gates                 1,704      3.89 to 4.07     -0.026 ns
==========================  =========  ===============  ====================

Each tap bank gate clocks 32 registers spread over about 350 by 250 um, so
the builder gives it four to eight leaf buffers with three to six
registers each. Those branches come out late, and they stay late after
extraction while every other group gets earlier. An estimate on the
placement therefore reads about 0.05 ns less skew than the extracted
layout (0.266 ns at the tree stage against 0.322 ns).

3. Attempts
===========

A buffer in front of a tree cell adds 0.15 to 0.23 ns at the slow corner,
whatever clock buffer is used (clkbuf_1 to clkbuf_16, measured in front of
about 30 tree cells). That step is as large as the skew target, so it only helps
where a leaf is early by about that much.

The attempts are listed below. Skew is from ``flow/clock_tree_report.tcl``
(placement estimate at cts and grt, extracted at final), edges and tracks
are over the adjusted capacity at global route, and setup (ss) and hold
(ff) are from the final stage report.

=====  ======================================  =====  =====  =====  =====  ======  ======
Run    Change                                  Skew   Skew   Skew   Edges  Setup   Hold
                                               cts    grt    final  / tr.  (ns)    (ns)
=====  ======================================  =====  =====  =====  =====  ======  ======
R19a   none                                    0.266  0.269  0.322  7 / 8  +0.650  +0.126
R19b   delay at the tree stage, 3 rounds       0.266  -      -      -      -       -
R19c   delay on global routes, window 0.18,    0.266  0.281  0.285  8 / 9  +0.500  +0.129
       0.22 ns assumed, 60 buffers
R19d   as R19c, window and delay 0.19 ns,      0.266  0.319  0.350  6 / 8  +0.547  +0.121
       285 buffers
R19e   R19c with the read-data registers       -      0.319  0.385  6 / 6  +0.076  +0.133
       over four rows
=====  ======================================  =====  =====  =====  =====  ======  ======

In R19b the delays went in on the tree stage's own estimate, which read
the registers 3.876 to 4.099 ns where the saved database reads 3.883 to
4.148 ns, and each round overshot the latest register (skew 0.223, 0.243,
0.315 and 0.294 ns over three rounds). On global routes (R19c) the leaves
that were early by more than one buffer step moved up, and the final skew
fell from 0.322 to 0.285 ns, with the datapath gate's leaves now the
earliest (3.873 ns). Assuming a smaller step (R19d) moved 285 leaves,
many past the tap bank's latest register. Spreading the read-data
registers (R19e) took one edge out of the halo above capture SRAM 0, but
the new placement gave a deeper tree (mean 4.477 ns) and setup fell to
+0.076 ns.

R19c is kept. It is ``flow/clock_balance.tcl``, sourced by
``global_route.tcl`` for outline 2k ahead of the repair. R19a, R19c and
the tree-stage figures were made with make, the others with the stage
scripts on scratch folders.

4. Not met and not run
======================

Neither target is met. The skew stays at 0.285 ns and global routing
leaves 8 edges (9 tracks) over, two at the mouth of the macro channel
(x = 1,283 um), one or two in the halo above capture SRAM 0 and the rest
single edges in the logic. Detailed routing of every run gave 0
violations. The sign-off checks were not run on any of these layouts,
because none of them met both targets. A finer delay step (leaf driver
sizing), tap bank registers kept together by gate and a change to macro
1's side pins were not tried.
