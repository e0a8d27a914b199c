.. ===========================================================================
.. r23_overflow.rst : release 2.0 global-route overflow at the pin regions
.. ===========================================================================

=================================================
R23: global-route overflow of release 2.0
=================================================

1. Starting point
=================

The release 2.0 layout of commit 94a3f5a, whose flow R21 and R22 ran
(netlist SHA-256 beginning 2c65778a9f8a), left 8 gcell edges 9 tracks over
the adjusted capacity at global route, with setup +0.583 ns (ss) and hold
+0.142 ns (ff) in ``grt.rpt`` and a ``clk_smp`` register skew of 0.281 ns
at the grt stage. Every edge was horizontal, and a verbose route of the
same database put all of the overflow on met1. Runs R23a and R23b change
only global routing and start from its tree database; R23c places again.
Each ran ``make grt`` with 8 threads, R23a and R23c on scripts that were
not committed.

2. Cause at each place
======================

The report gives one capacity for met1 and met3 together. To read met1
alone, the saved database was routed on a scratch folder with met3's
capacity taken away, so that nearly every edge near the macro row
overflows and the report lists its met1 capacity.

Macro channel mouth (x = 1,283.4 um, y = 462 to 490 um, 4 edges).
The pin region of each capture SRAM, widened by the halo, ends in the
middle of the macro channel (1,287.48 and 1,287.80 um), and both reach
into the gcell column from 1,283.4 to 1,290.3 um. The router cuts that
column once for each region, so its edges kept 2 met1 tracks where every
other edge of the channel keeps 8. The nets through it are macro 1's
address and mask nets, macro 0's read data and the output stage's S5
registers.

Read-data registers over capture SRAM 0 (x = 986.7 um, y = 483 um,
1 edge). The regions' top edge at 486.2 um lies 3.2 um into the gcell row
from 483.0 to 489.9 um, the lowest row of the band, in which the 64
read-data registers stand. That row kept 4 to 5 met1 tracks against 10
to 11 in the row above it.

Logic band (x = 814 to 848 and 1,670 um, 3 edges, one track each). Each
of the 48 tap-bank clock gates clocks 32 registers spread over the whole
tap bank, so the centres of their loads lie within 823 to 854 by 674 to
771 um, and the tree stage puts all 48 gates within 70 by 135 um there.
The density in 27.6 um bins rises there from 52 to 61% after placement to
89 to 93% at global route. Columns with a met4 strap (x = 736.0, 846.4,
1,674.4 um) keep fewer tracks, because the strap's vias reach down to the
met1 rails.

3. Runs
=======

The runs are listed below, with figures from ``grt.rpt`` and ``make
clock-tree-report TREE_STAGE=grt``.

=====  ==========================================  =======  ======  ======  =====
Run    Change                                      Edges /  Setup   Hold    Skew
                                                   tracks   (ns)    (ns)    (ns)
=====  ==========================================  =======  ======  ======  =====
start  none                                        8 / 9    +0.583  +0.142  0.281
R23a   capture SRAMs' regions joined               8 / 8    +0.409  +0.142  0.293
R23b   R23a, and each region's top edge on the     1 / 1    +0.581  +0.146  0.252
       gcell line below the band
R23c   R23b, and the placer given the router's     6 / 6    +0.993  +0.149  0.265
       layer reserves
=====  ==========================================  =======  ======  ======  =====

R23a cleared the channel mouth, and the same capacity reading gave 8 met1
tracks on every edge of the channel, but the read-data row and the tap
bank kept 8 edges. Its setup fell on the ``scan_en`` path to the bridge,
which started 0.18 ns later than before, and the clock balancing on the
first routes put in 69 delay buffers against 60. R23b also moves each
region's top edge down to the gcell line (483.0 um over the capture SRAMs,
462.3 um over the history), which leaves that row 10 to 11 met1 tracks.
One edge stays, at (731.4, 821.1) um in the tap bank, on a strap column,
with 6 met1 and 8 met3 nets, four of them tap-bank clock nets. R23c gave
the routability-driven placer the router's layer reserves, and the tap
bank overflowed at 6 edges.

R23b is kept: ``flow/global_route.tcl`` joins regions of one height less
than a halo apart and moves each top edge of outline 2k to the grid line
below it. It takes the gcell as 15 met2 pitches and stops if the router's
grid differs, which it did on a scratch copy set to 14 pitches.

4. Not met and not run
======================

One edge stays over at global route. A fresh route of R23b's saved
database gave 7 edges, in the tap bank and in the row above the read-data
registers, so the tap bank can overflow again with any change to the
placement or tree. The gcell column in the middle of the pin channel,
where the history's and capture SRAM 0's regions meet, is cut twice too
(2 met1 tracks), but carries no overflow, and regions of different height
are not joined. Detailed routing and sign-off were not run, since no run
reached 0 edges. The tap-bank gates, with their registers grouped by gate
or the gates spread over the bank, were not tried.
