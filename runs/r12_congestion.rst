.. ===========================================================================
.. r12_congestion.rst : global-route overflow of the gated full outline
.. ===========================================================================

R12: global-route overflow of the gated full outline
====================================================

With the clock gates, the removed enable multiplexers and the spare groups
of release 1.2, the full outline's global route left 1,142 gcell edges over
the adjusted capacity by 1,758 tracks, against 4 in release 1.0 with the
same floorplan and flow. All runs below start from the same synthesized
netlist (SHA-256 beginning 87cbdebc7c17) and floorplan database and run
placement, the tree and global routing with the flow's own scripts, four
threads each. The baseline run R12a reproduced the stored stages exactly.

Cause
-----

Nearly all of the first route's overflow lies in the top rows of the north
strip above the capture rows, west of x = 1,300 um. The worst edge reads:

.. code-block:: text

   violation type: Horizontal congestion
        comment: capacity:24 usage:36 congestion:12
        bbox = (1007.4000, 1117.8000) - (1014.3000, 1128.8000) on Layer -

Of the 605 entries in ``congestion_first.rpt``, 597 lie at y > 1,000 um and
8 in the middle channel. The SRAMs block every signal layer, so each wire
that passes north of the capture array must use the strip, whose
horizontal capacity is about 20 tracks per gcell row. The nets on the worst
edges are long, and most of them are placement repair buffers. For example,
net1778 runs from its driver at (782, 1077) to 16 a22o_1 loads between
x = 1,316 and 1,911 um, all in the strip. The table counts, from the pins
of the tree stage, the nets whose pin box spans the given line and reaches
the strip (y above 1,060 um):

=======================  ============  ============  ============
Release                  x = 900 um    x = 1,000 um  x = 1,100 um
=======================  ============  ============  ============
1.0                      109           144           104
1.2, R12a                247           305           283
1.2, R12j (fix)          132           125           112
=======================  ============  ============  ============

The cell counts in the strip barely changed, but the correlators are placed
differently. In release 1.0, taps 0 to 7 sat wholly in the strip (all 51
registers of each, between x = 1,250 and 2,200 um), and taps 8 to 23 wholly
in the west logic. In R12a, taps 0 to 7 sit in the west logic, and each of
taps 8 to 23 is split, with 12 to 31 of its 51 registers in the strip and
the rest in the west logic, over 900 to 1,360 um of width. The wires inside
each split tap then cross the strip's west end. The correlators' change in
1.2 is the clock gate in place of the enable multiplexers: one gate
(u_estimator.u_datapath_gate) clocks all 1,224 correlator registers among
its 1,808 loads. Which property of the gated netlist makes the placer split
the taps was not isolated.

The channel overflow comes later. The detours of the first route cost 11
setup endpoints (-0.275 ns), the repair resized 1,749 cells to mend them,
and the incremental route after it placed 481 of the 1,029 report entries
in the channel. With the fix, no endpoint fails setup at global routing,
and the repair only adds hold buffers.

The placer's routing estimate does not see the layer adjustments, and the
strip is a small share of the die, so its top figures hardly moved. A
denser placement (R12b) left the split in place. Capping the strip alone
(R12c) pushed the same cells into the middle channel, and capping the
channel alone (R12d) pushed them into the strip.

Fix
---

``channel_density.tcl`` now also caps the density of the full outline's
north strip (x = 918 um to the core's east edge, y = 1,065.8 to
1,123.4 um), and ``place.tcl`` sources it for the full outline, so both the
strip (30%) and the middle channel (40%, as in the narrowed revision) are
capped during global placement. The caps are soft blockages and are
removed after placement as before. The placer then leaves about 10%
density in the strip and 17% in the channel. The correlator registers in
the strip fall from 346 to 133: taps 0 to 7 and 16 to 23 sit wholly in the
west logic, and taps 8 to 15 still reach into the strip with 10 to 22
registers each. R12j is commit 434c473.

Trials
------

Each trial changes one thing. Edges and tracks are over the adjusted
capacity, at the first route and at the route after repair. Setup is at
ss_100C_1v60 and hold at ff_n40C_1v95, both at the end of the global-route
stage. Utilization is from the global-route stage report.

=====  ===================================  ===============  ===========  ===========  ======  ======  =====
Run    Change                               Place WNS / TNS  First route  Repaired     Setup   Hold    Util
                                            (ns)             edges/tr.    edges/tr.    (ns)    (ns)    (%)
=====  ===================================  ===============  ===========  ===========  ======  ======  =====
R12a   none (start of release 1.2)          -0.182 / -0.879  782 / 1961   1142 / 1758  +0.297  +0.150  46.0
R12b   place density 0.60                   +0.043 / 0.000   801 / 1599   797 / 1540   +0.242  +0.150  46.0
R12c   strip cap 20%                        -0.555 / -9.913  1120 / 3069  1073 / 2759  -0.026  +0.150  45.3
R12d   channel cap 40%                      -0.351 / -1.015  913 / 2655   911 / 2603   +0.432  +0.150  45.8
R12e   strip 20%, channel 40%               -0.411 / -4.591  2 / 2        2 / 2        +0.236  +0.150  45.1
R12f   R12e, routability-driven placement   -0.411 / -4.591  2 / 2        2 / 2        +0.236  +0.150  45.1
R12g   R12e, 100 global-route rounds        as R12e          2 / 2        2 / 2        +0.236  +0.150  45.1
R12h   R12e, spare cells padded             -0.411 / -4.573  6 / 6        0 / 0        +0.326  +0.151  45.2
R12i   strip 40%, channel 40%               -0.160 / -0.271  8 / 8        5 / 5        +0.258  +0.150  45.3
R12j   strip 30%, channel 40% (commit)      -0.689 / -7.847  2 / 2        1 / 1        +0.220  +0.150  45.0
R12k   R12j, register file cells padded     +0.098 / 0.000   14 / 14      6 / 6        +0.622  +0.150  45.8
=====  ===================================  ===============  ===========  ===========  ======  ======  =====

R12g reran only the global-route stage on R12e's tree. R12h's route after
repair ended without overflow by the router's log, but its stage report
reads 6 edges, because the router kept the first route's markers in
``congestion_repair.rpt`` when it found none. The stage report counts old
markers in this way whenever the first route overflows and the repaired
one does not.

The remaining edges of R12e, R12i and R12j all lie in the register file's
read multiplexer at x = 660 to 720 um, y = 540 to 640 um, mostly on the
gcell columns that hold the met4 straps at x = 680.8 and 708.4 um. The
capacity of those gcells is 11 to 15 tracks, against 16 to 20 beside
them. Taking out the u_regfile spare group before the first route of R12e
gave 6 edges, and padding the spare cells (R12h) or the register file's
cells and their loads (R12k) gave more at the first route, so none of these
was kept.

To see whether the fix holds beyond one draw of the placer, the baseline
and the fix were also placed with seeds 2 and 3:

=====  ===================  ====  ===========  ===========  ======  ======
Run    Flow                 Seed  First route  Repaired     Setup   Hold
                                  edges/tr.    edges/tr.    (ns)    (ns)
=====  ===================  ====  ===========  ===========  ======  ======
R12l   R12a (baseline)      2     1310 / 2810  1328 / 2745  +0.435  +0.150
R12m   R12a (baseline)      3     120 / 193    113 / 184    +0.519  +0.150
R12n   R12j (fix)           2     10 / 10      5 / 5        +0.381  +0.150
R12o   R12j (fix)           3     0 / 0        0 / 0        +0.392  +0.150
=====  ===================  ====  ===========  ===========  ======  ======

Every baseline draw overflowed in the north strip. With the caps, the strip
and the channel were clear in every draw. Three of R12n's five remaining
edges again lie in the register file's read multiplexer, and two in the
logic at x = 842 um, y = 193 to 221 um.

Before and after
----------------

The table compares the stored release 1.2 stages (R12a) with the committed
fix (R12j), seed 1.

===========================  ===============  ===============
Figure                       R12a             R12j
===========================  ===============  ===============
Placement WNS / TNS (ns)     -0.182 / -0.879  -0.689 / -7.847
Tree stage setup (ns)        +0.030           +0.178
First route, edges / tracks  782 / 1961       2 / 2
Repaired, edges / tracks     1142 / 1758      1 / 1
Setup endpoints repaired     11               0
Setup at ss (ns)             +0.297           +0.220
Hold at ff (ns)              +0.150           +0.150
Cell area (um2)              431,117          421,776
Utilization (%)              46.0             45.0
===========================  ===============  ===============

Detailed routing of R12j, from its global route with the one edge over,
gave 0 DRC violations and 0 antenna violations.

Not run
-------

The target of no overflow at all is met by seed 3 but not by seed 1, the
project's seed. One edge, one track over, remains at the register file's
read multiplexer, and it moves with every change of placement. Extraction,
timing after detailed routing and sign-off of R12j were not run. The
narrowed revision was not rebuilt. Its floorplan still sources
``channel_density.tcl``, and a check on the full floorplan with
OUTLINE=narrow created only the channel cap, as before. ``make`` was not
used for these runs, and its place stage does not yet list
``channel_density.tcl`` among its inputs, so a change to that file alone
would not rerun placement.

Outline of these runs
---------------------

The release 1.2 runs of this record (those on the gated netlist) had a die
of 2,468.82 x 1,128.80 um, not the 2,488.14 x 1,139.68 um of release 1.0:
the floorplan still sized the outline from the netlist at 41%, and the gated
netlist is smaller. The floorplan now keeps the outline of RTL freeze
(commit 5efeb49), and the figures of the release runs are those of the
frozen outline. The trials here compare settings on one outline, so their
order holds, but their figures are not those of the release.
