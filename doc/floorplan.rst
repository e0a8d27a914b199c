.. ===========================================================================
.. floorplan.rst : outline, macros, pins, power grid, clock and scan
.. ===========================================================================

==============================
GFC feedback canceller: layout
==============================

1. Outline
==========

The block is one flat sky130hd level with seven SRAM macros. Its outline is a
rectangle 2.2 times as wide as it is tall. The full outline is sized so that
the standard cells of the synthesized netlist, with every flip-flop counted at
the area of its scan twin, fill 41% of the core area that the macros and their
30 um halos leave free. The narrowed outline of the next stepping is the same
core less a full-width north strip of one seventh of that free area, which
raises the utilization to 41% x 7/6 = 47.8%. Both outlines share the die
origin at the south-west corner, and the core sits 4.60 um (10 sites) inside
the die in x and 5.44 um (2 rows) in y.

The outline follows from the synthesized cell area *A* as below, with width
rounded up to the 0.46 um site and heights to the 2.72 um row.

=====================  ==========================================  =================
Quantity               Rule                                        Value
=====================  ==========================================  =================
Cell area with scan    *A*                                         0.402 mm2
Free area              *F* = *A* / 0.41                            0.980 mm2
Macros with halos      6 x 515.30 x 506.46 + 539.78 x 457.50       1.813 mm2
Core, full             *C* = *F* + 1.813 mm2                       2.792 mm2
Core width             sqrt(2.2 *C*)                               2,478.94 um
Core height, full      *C* / width                                 1,128.80 um
North strip            *F* / 7 / width, in whole rows              21 rows, 57.12 um
Core height, narrowed  full height less the strip                  1,071.68 um
=====================  ==========================================  =================

The utilization in this document is always standard-cell area, taps left
out, over the core less the macros and their halos. The figures above and in
sections 2 and 6 to 8 come from the synthesized netlist of 33,520 cells and
6,474 flip-flops (0.361 mm2 before the scan swap, SHA-256 beginning
be940a4181a4). They give 40.8% for the full outline and 47.6% for the
narrowed one, whose die is 2,488.14 x 1,082.56 um against 2,488.14 x
1,139.68 um.

The outline was sized so at RTL freeze and is kept since: the floorplan
takes the core of 2,478.94 x 1,128.80 um from the settings
(``frozen_core_width``, ``frozen_full_height``), so that the top level keeps
the block's size and every pin. Release 1.2's netlist is smaller (31,243
cells, 0.384 mm2 with scan), and sized afresh it would have given a die
19.32 um narrower and 10.88 um lower. In the frozen outline it fills 39.0%
of the free area after synthesis, 40.8% after placement and 42.8% in the
final layout (R15).

2. Macros and channels
======================

Only port 0 of each SRAM is used, and it lies on the bottom and left edges of
the macro as drawn. The macros are placed from the data flow of the plan, by
master name, and hold the same coordinates in both outlines because all of
them lie below the narrowed core's top edge. Each top edge lies 0.8 um above a
multiple of 6.9 um in die coordinates, where SRAM pin rows routed without
overflow, so the rows are moved by up to 6.9 um from the nominal 30 um
margins.

The placement of each macro is listed below, with its lower-left corner in
core coordinates from the run of section 1.

==================  ===========  ======================  ================================
Macro               Orientation  Lower-left corner (um)  Rule
==================  ===========  ======================  ================================
Capture, upper row  R0           x 963.04, 1,478.34 and  three columns 60 um apart against
                                 1,993.64; y 590.80      the east edge, top edge at least
                                                         30 um below the narrowed top;
                                                         port 0 faces south
Capture, lower row  MX           the same x; y 31.90     at least 30 um above the south
                                                         edge; port 0 faces north
Transmit history    MY           x 30.00; y 639.76       30 um from the west edge, top
                                                         edge level with the upper row;
                                                         port 0 faces south and east
==================  ===========  ======================  ================================

The middle channel runs from y 508.36 to 560.80 um, 52.4 um between the halos
of the two rows. The register block takes x 539.78 to 933.04 um above
y 609.76 um.

The halos are keep-outs: no placement row reaches into them, so the 60 um
gaps between capture columns and the margins between the macros and the core
edge hold no cells. The middle channel between the capture rows holds the
units that follow the capture array (S6 and S7, the capture write fan-out and
read-data registers, the monitor) and ends at the east pins. The MAC cluster
takes the open south-west corner, the register block lies between the
transmit history and the capture array under the north pins, and the full
outline adds the north strip, free of macros and halos, above all of them.
These regions are neighbourhoods for the placer, not fences.

3. Pins
=======

Pins are placed by group from port-name patterns, bus bits in index order, on
the layers below. The positions are along the edge in core coordinates.

=======  ======  =========  ========  =============================================
Edge     Layer   Start      Pitch     Ports
=======  ======  =========  ========  =============================================
West     met3    252.00     5.44      ``smp_in_*`` (28)
East     met3    centred    1.36      ``smp_out_*`` (28), in the middle channel
North    met2    560.00     8.28      ``reg_*`` (45), over the register block
South    met2    120.00     30.36     ``scan_in`` and ``scan_out`` 0 to 3
South    met2    445.00     9.66      ``test_mode``, ``scan_en``, ``rst_smp_n``,
                                      ``clk_smp``, ``clk_reg``, ``rst_reg_n``
South    met2    600.00     30.36     ``scan_in`` and ``scan_out`` 4 to 7
=======  ======  =========  ========  =============================================

The clock pins fall at x 474.03 um (``clk_smp``) and 483.69 um
(``clk_reg``), below the MAC cluster. The west, east and south pins have
exactly the same position, shape and layer in both outlines. The north pins
keep their x positions and order and move down with the edge by the strip
height. ``make check-pins`` compares the two final layouts pin by pin
(section 9).

4. Power grid
=============

The grid has met1 rails on every row, met4 straps across the standard-cell
area that stop at the SRAM halos, and met5 straps over the whole core that
land on the met4 ring of each SRAM. Signals use met1 to met4 only. The met5
straps run from the west to the east die edge and are the block's supply
pins (``vccd1`` and ``vssd1``). The top level feeds them at both ends, at
x 0 and x 2,494.58 um of the die. In die coordinates the ``vccd1`` straps lie
at y 19.04 + 27.2 *k* um and the ``vssd1`` straps at y 32.64 + 27.2 *k* um.

The grid layers are listed below. Pitch is between straps of one net; the
two nets alternate at half the pitch.

=====  =========  ============  ========  =========  ================================
Layer  Direction  Width         Pitch     Offset     Use
=====  =========  ============  ========  =========  ================================
met1   across     0.48 um       2.72 um   rows       rails on the cell supply pins
met4   up         1.60 um       55.20 um  13.80 um   straps outside the SRAM halos
met5   across     1.60 um       27.20 um  13.60 um   straps and pins, die edge to edge
=====  =========  ============  ========  =========  ================================

4.1 Strap sizing
----------------

The static drop is set almost wholly by the met5 straps, which carry the
current of the block from its west and east ends. With a supply current *I*
per rail drawn evenly over a core of height *H*, straps of width *w* at pitch
*p*, length *L* and sheet resistance *R*\ :sub:`s`, each strap carries
*I p / H*, and a strap fed at both ends drops most at its middle:

    *V* = *I R*\ :sub:`s` *L p* / (8 *H w*)

The plan's estimate of 70 mW at 1.8 V gives *I* = 38.9 mA per rail. The
specification's limit is 3% of 1.8 V, 54 mV per rail, and the top level's
ring and straps must fit in the same limit. The block keeps the met5 drop
under 10 mV, which needs *p* / *w* of at most 31 on the narrowed outline
(*L* = 2.49 mm, *H* = 1,074 um, *R*\ :sub:`s` = 0.0285 ohm per square).
Straps of the least width, 1.6 um, every 27.2 um (eight met5 tracks) give
*p* / *w* = 17.

The drop of each part of the grid is estimated below for the narrowed
outline, which is the worse one. The logic's 42 mW is taken as spread evenly
over the free area, 2.3e-8 A/um2.

=====================================  =================================  ==========
Part                                   Case                               Drop
=====================================  =================================  ==========
met5 straps                            0.98 mA a strap, 44.4 ohm          5.5 mV
met4 straps                            34.5 uA over 27.2 um, 0.8 ohm      < 0.01 mV
met1 rails                             3.5 uA over 55.2 um, 14.4 ohm      < 0.01 mV
Vias                                   arrays at every crossing           < 0.1 mV
Total                                                                     5.6 mV
=====================================  =================================  ==========

That is 0.31% of the supply on each rail, 0.29% on the full outline. It
leaves nine tenths of the limit to the top level and to power above the
estimate. Each SRAM draws 2.2 mA at 4 mW through the 14 to 16 straps of each
net that cross it, both ends of each landing on its ring, so about 70 uA for each
via array. The largest strap current, 0.5 mA at a feed end, is 0.3 mA per um
of width against the layer's limit of 10.17 mA per um.

5. Clock and scan structure
===========================

The clock pins enter near x 480 um on the south edge, below the MAC cluster,
which holds most of the ``clk_smp`` registers. The ``clk_smp`` tree spreads
from there over the west region and along the middle channel to the capture
SRAMs and their read-data registers, whose clock pins face the channel, and to
the transmit history, whose clock pin faces south. ``clk_reg`` clocks only the
register bridge in the register block under the north pins. The trees are
built after placement, as section 7 describes.

Every flip-flop is swapped for its mux-D scan twin after the floorplan, under
its own name. After a first global placement the chains are stitched by
location, and the timing-driven placement then runs with them. The eight
chains are listed below.

=====  =======  =========================================================
Chain  Domain   Contents
=====  =======  =========================================================
0-6    clk_smp  the ``clk_smp`` registers, cut into seven strips of equal
                count from west to east
7      clk_reg  the register bridge
=====  =======  =========================================================

Each ``clk_smp`` chain runs north through the west half of its strip and back
south through the east half, so both of its ends lie near the south pins, and
the strips take their port pairs in the same west-to-east order. The
``clk_smp`` chains differ in length by one flip-flop at most. Falling-edge
flip-flops, if any, go first in their chain. No chain crosses a domain, so no
lockup latch is needed. No chain ends on the first stage of a synchronizer,
which is known by its name or by a D input that is constant or comes straight
from a register of the other domain. The scan outputs, tied low in the RTL,
are taken from the last flip-flop of each chain, and ``scan_en`` is buffered
into a tree by the placement's repair.

6. Placement
============

Global placement runs twice. The first orders the chains. The second is
timing-driven, with the chains stitched and the flow constraints of
``constraints/flow.sdc`` read, at the slow corner (ss_100C_1v60, maximum RC
from the kit's calibre extraction rules). The settings follow from the plan.

=======================  ==================================================
Setting                  Value
=======================  ==================================================
Target density           0.55
Routability inflation    the placer's own, no global-route adjustments
conb_1 padding           one site each side, against npc.2
Repair                   the placer's own, then slew and load once more on
                         the final places, before legalization
Signal layers            met1 to met4
=======================  ==================================================

At the uniform density (the least that holds the cells) the placer spread
the units over the whole free area, and about a seventh of the cells went
into the north strip of the full outline. The output stage was pulled apart
along it, S3 drove 0.1 pF wires into S4, and the placed design missed by
2.76 ns. At 0.55 each unit stays together and both outlines meet at
placement. A density of 0.65 met as well, but the clock tree, timing repair
and hold buffers add 7 to 10 points of local density later, and sky130hd
cells routed on met1 to met4 stop routing clean at about 70%.

A soft blockage over the first 310 um of the middle channel kept the
uniform placement out of the channel mouth, where global routing had asked
for up to 138% of what detailed routing fills with ease. At 0.55 the cells
no longer spread into the channel, and the blockage crowded its neighbours
instead: global routing left 922 tracks over the adjusted capacity with it
on the full outline and 395 without it, and 5,919 against 609 on the
narrowed one. The blockage was therefore removed.

The results of the full outline in the run of section 1 are listed below.
The narrowed revision is placed from the frozen netlist instead, as
section 9 describes. Slack is estimated from the placement at ss_100C_1v60
with ideal clocks, and rests on the typical-only SRAM views, so it is an
estimate.

==============================  ===============
Figure                          Full
==============================  ===============
Placed cells (taps left out)    37,288
Tap cells                       13,329
Cell area                       0.423 mm2
Utilization                     42.9%
Global-placement overflow       0.099
Setup WNS                       -0.063 ns
Setup TNS                       -0.138 ns
==============================  ===============

Placement adds about 2 points of utilization over the floorplan, mostly the
port buffers and the repair of slew and load. The full outline's small miss
at placement lies in the estimator's correlators and is repaired behind the
clock tree.

The pictures below are written by ``make pictures`` from the placed DEF of
the same run, and copied here by ``make doc-images``: the layout, the
placement density and the RUDY congestion estimate.

.. figure:: images/gfc_full_place.png

   Full outline at placement

.. figure:: images/gfc_full_density.png

   Full outline, placement density

.. figure:: images/gfc_full_rudy.png

   Full outline, RUDY congestion estimate

7. Clock trees and timing repair
================================

Each clock gets one tree, built on the placed design from its port. From
release 1.2 the ``clk_smp`` tree runs through 123 clock gates, 121 of them
in front of register banks and SRAM clocks (``plan.rst`` section 8.1), and
reaches the clock pins of all seven SRAMs behind their gates. Each gate's
clock pin is a sink of the upper tree, and the tree builder builds and
balances a branch behind each gate. The settings are listed below.

=======================  ==================================================
Setting                  Value
=======================  ==================================================
Tree cells               clkbuf_4, clkbuf_8, clkbuf_16
Root cell                clkbuf_16
Skew limit               0.2 ns
Tree aim                 no timing paths, leaf slew 150 ps at the slow
                         corner
Clock layers             met3 and met4, no non-default rule
Corners                  ss_100C_1v60 and ff_n40C_1v95, the SRAMs' typical
                         view at both
Hold margin              0.15 ns, and 0.15 ns more at the sample inputs
=======================  ==================================================

The tree is built without regard to the data paths. Built for timing, the
full outline's tree of release 1.0 kept back more than the whole skew limit
for skew on purpose and reached the registers 0.306 ns apart once routed.
The smallest clock buffer is left out because the tree builder put a lone
clkbuf_2 in front of small gates to delay them, and their registers then
came up to 140 ps late. Both findings are recorded in
``runs/r10_clock_tree.rst``.

Once the trees stand, the constraints are read again with the tree marked
as built, so that every port budget counts from the mean clock arrival at
the registers. Slew and load are then repaired, setup and hold are repaired
at both corners together, and the design is legalized. The gates of the
place stage run again on the result. Placement estimates use the maximum RC
rules at both corners, which leaves hold at the fast corner a little
optimistic on long wires; the hold margin covers it. Repair sees the sample
inputs' minimum delay 150 ps lower (``flow/input_hold.tcl``), so that their
hold does not rest on the driver outside the block, which the timing views
leave out. It meets that margin by sizing the port buffers into delay
cells, and the input paths keep over 3.4 ns of setup slack.

The trees of the release layouts (R15) are listed below, as
``flow/clock_tree_report.tcl`` (``make clock-tree-report``) measures them on
the final databases with the extracted parasitics: insertion delay and skew
at ss_100C_1v60 over every flip-flop and SRAM clock pin, and the largest
slew at those pins at tt_025C_1v80.

=====================  =======  ======  ===============  ======  ==========
Clock and outline      Sinks    Levels  Insertion delay  Skew    Slew tt
=====================  =======  ======  ===============  ======  ==========
clk_smp, full          6,449    7-8     2.92 to 3.14 ns  215 ps  104 ps
clk_smp, narrowed      6,449    8-10    3.39 to 3.61 ns  223 ps  112 ps
clk_reg, full          51       3       1.34 to 1.39 ns  52 ps   -
clk_reg, narrowed      51       5       1.71 to 1.75 ns  39 ps   -
=====================  =======  ======  ===============  ======  ==========

The ``clk_smp`` sinks are 6,442 flip-flops and the seven SRAM clock pins,
with 123 clock gates in between. The clock pins of the 64 spare flip-flops
are tied low and take no clock.

``flow/clock_report.tcl`` writes ``clocks.rpt`` in the folders of the
clock tree, global route and final stages. It gives, for each clock and
corner, the mean latency over the clock's rising-edge flip-flops and the
worst distance from that mean of the registers that the sample, register
and scan ports reach, against 3% of the period or 500 ps, whichever is
larger. On the extracted final layout of the full outline of release 1.2
the worst such register lies 0.068 ns from the mean of 3.009 ns at the
slow corner and 0.022 ns from the mean of 1.099 ns at the fast one for
``clk_smp``, and within 0.045 ns for ``clk_reg``.

8. Routing and final views
==========================

Global routing runs on met1 to met4 with part of each layer's capacity held
back, so that detailed routing finds room around the SRAM pin rows. The
shares are set for global routing alone, and the placer never sees them.
Routing that ends with overflow stops the stage. Setup and hold are then
repaired on the global routes, and the routes of the changed nets are
redone. The settings are listed below.

=========================  ================================================
Setting                    Value
=========================  ================================================
Capacity held back         met1 35%, met2 30%, met3 and met4 10%; met1 45%
                           and met2 35% in the region of each SRAM's pins,
                           widened by the 30 um halo (release 1.2)
Antenna repair             diode_2 cells and bridges, 30% margin below the
                           allowed ratios, on the global routes
SRAM input pins            0.06 um2 of gate area each, in the run-time LEF
                           copies, so that their nets count
Detailed routing           met1 to met4, only from a global route whose
                           slow-corner WNS is above -5% of the period
Fillers                    fill_1, fill_2, fill_4 and fill_8, no decap
Extraction                 the kit's calibre rules: maximum RC for the slow
                           corner, nominal for typical, minimum for fast
GDS                        the cell and SRAM layouts merged into the DEF,
                           and the block pins copied from datatype 16 to 20
=========================  ================================================

The results of the full outline in the release 1.0 run of section 1 are
listed below, and those of the narrowed revision in section 9. Those of
release 1.2 are in section 13. Slack at the clock tree and
global route is estimated at each corner, and in the final stage it is timed
on the extracted parasitics. Every figure that rests on the SRAMs' typical
views is an estimate.

==================================  ===============
Figure                              Full
==================================  ===============
Cells after the clock tree          37,889
Setup WNS at the clock tree, slow   +0.517 ns
Hold WNS at the clock tree, fast    +0.150 ns
Cells at global route               38,048
Setup WNS at global route, slow     +0.487 ns
Hold WNS at global route, fast      +0.151 ns
Gcell edges over adjusted capacity  4
Gcell edges over routing capacity   0
Router violations                   0
Antenna violations                  0
Cells, final                        38,113
Cell area, final                    0.436 mm2
Utilization, final                   44.3%
Setup WNS, final, slow              +0.550 ns
Hold WNS, final, fast               +0.135 ns
==================================  ===============

Setup TNS and hold TNS are zero at every stage and corner. On the final full
outline, sign-off's slack, electrical and clocks checks passed in R06 with
setup slack +0.666 ns (ss_100C_1v60), hold slack +0.119 ns (ff_n40C_1v95),
port register skew 0.205 ns and a clock slew of 117 ps at typical, and its
placement, macros, grid, antenna and routing checks passed as well.

The final stage writes the views below to ``build/gfc/OUTLINE/final/``.

===============================  ==========================================
File                             Contents
===============================  ==========================================
``gfc.odb``, ``gfc.def``         routed database and DEF, with fillers
``gfc.gds``                      merged GDS
``gfc.v``                        netlist without taps and fillers
``gfc.sdc``                      constraints as the flow read them
``gfc_slow.spef``,               parasitics of each corner
``gfc_typical.spef``,
``gfc_fast.spef``
===============================  ==========================================

The pictures below are written by ``make route-pictures`` from the final
DEF and the global-route congestion report. In the congestion maps each
gcell edge above the adjusted capacity is drawn in yellow for one track,
orange for two or three and red for more; none exceeds the routing capacity
itself.

.. figure:: images/gfc_full_route.png

   Full outline, routed (met1 blue, met2 red, met3 green, met4 yellow)

.. figure:: images/gfc_full_congestion.png

   Full outline, global-route congestion

9. Narrowed revision
====================

The narrowed revision starts from the full outline's final database, whose
netlist is frozen, and keeps its logic. Its cells are placed again in the
narrowed core, its clock trees are built again, and repair only sizes cells
and adds buffers. ``make final OUTLINE=narrow`` builds it through the stages
of section 10 from ``build/gfc/full/final/gfc.odb``. Only the floorplan
stage has a script of its own (``flow/narrow_floorplan.tcl``), and make never
rebuilds the frozen database from there: the stage stops if it is missing.

9.1 Outline, macros and pins
----------------------------

The floorplan stage reads the die, the core and the macros from the frozen
layout. The strip is one seventh of that layout's free area of 985,405 um2,
in whole rows, so the core loses 21 rows (57.12 um) at its north edge. What
the revision keeps and what it builds again is listed below.

=========================  ==================================================
Item                       Narrowed revision
=========================  ==================================================
Netlist                    the frozen one, with the changes of section 9.2
Die                        2,488.14 x 1,082.56 um, the same origin and width
Core                       2,478.94 x 1,071.68 um from (4.60, 5.44) um
Macros                     the same places and orientations, halos 4.4 um
                           below the core's north edge
West, east and south pins  the same shape, layer and place
North pins                 the same x, shape, layer and order, 57.12 um lower
Scan chains                as stitched in the full outline
Taps and power grid        built again with the settings of section 4
Clock trees                built again with the settings of section 7
=========================  ==================================================

9.2 Changes to the frozen netlist
---------------------------------

The full layout added clock trees, repair buffers and antenna cells for its
own placement and wires. All of these move when the cells are placed again,
so the floorplan stage takes out the buffers among them, and the later
stages buffer the new layout. A buffer goes if it is reached from a clock
port through buffers and clock gates, or if it is on no port and synthesis
did not name it (synthesis names its cells ``_N_``). No buffer of the
synthesized netlist is left in the frozen one, since the full outline's
placement removed all eight. Inverters stay, since the full layout's repair
merged some of them with inversions of the logic. The cells of the frozen
netlist are treated as listed below.

=================================  ======  ===================================
Cells of the frozen netlist        Count   Treatment
=================================  ======  ===================================
Logic cells and registers          31,287  kept
Tie cells                          102     kept
Inverters                          4,010   kept
Buffers on ports                   92      kept
Clock-tree buffers                 486     removed
Repair and hold buffers            2,053   removed
Antenna diodes and load gates      83      removed, since they drive nothing
=================================  ======  ===================================

The floorplan stage also sets ``set_opt_config -keep_logic 1``, which the
database keeps for every later stage, so that no step swaps pins, rebuilds
logic, drops inverters or copies gates. The placer leaves the netlist alone
(``-keep_resize_below_overflow 0``), and ``repair_design`` buffers the
placed wires. In a trial with the placer's own repair, the placer first
dropped 410 inverters of the full layout's pairs and four port buffers, and
``reg_wdata[14]`` then met logic with no buffer, which sign-off's electrical
check failed. Timing repair runs with ``-skip_pin_swap``,
``-skip_gate_cloning``, ``-skip_remap`` and ``-skip_buffer_removal``.

The narrowed cells fill 51% of the free area at placement, so at the full
outline's target density of 0.55 the placer had almost no room to cluster
and spread every unit evenly, over the middle channel too. The estimator's
wires then crowded the channel's west end, and global routing left 455
gcell edges over the adjusted capacity in R05 and 1,568 in a later build.
The narrowed floorplan therefore caps the channel's density at 40% with a
soft blockage over the capture array's span (``flow/channel_density.tcl``),
the target density is 0.60, and the placer swells cells where its global
routes crowd (``-routability_driven``). On the full outline the same cap
pushed cells into the north strip and overflowed there, so the full outline
keeps 0.55 and no cap. The record R06 in ``runs/`` gives the figures.

Repair swapped no pin, cloned no gate and rebuilt no logic. Against the
frozen netlist, sign-off's frozen check of R06 counts 1,219 cells added,
2,117 removed and 3,525 resized on the final layout. It counts by instance
name, and new cells reuse the names of removed ones.

The clock trees were built as listed below, at the slow corner on placement
estimates.

==========  =====  =======  ======  ===============  ======  ==============
Clock       Sinks  Buffers  Levels  Latency          Skew    Slew at sinks
==========  =====  =======  ======  ===============  ======  ==============
clk_smp     6,430  624      11      3.07 to 3.11 ns  43 ps   183 ps at most
clk_reg     51     13       3       1.47 to 1.48 ns  8 ps    82 ps at most
==========  =====  =======  ======  ===============  ======  ==============

9.3 Results
-----------

The results of each stage are listed below. Utilization is standard-cell
area, taps left out, over the narrowed core less the macros and their
halos, 843,808 um2. Setup is first repaired behind the clock tree, so the
placed design misses on estimated wires with ideal clocks.

==================================  ===============
Figure                              Narrowed
==================================  ===============
Cells of the frozen netlist         38,113
Cells after the floorplan stage     35,491
Utilization after the floorplan     49.2%
Cells at placement                  36,221
Utilization at placement            49.8%
Global-placement overflow           0.099
Cells after the clock tree          37,100
Setup WNS at the clock tree, slow   +0.244 ns
Hold WNS at the clock tree, fast    +0.151 ns
Cells at global route               37,137
Setup WNS at global route, slow     +0.761 ns
Hold WNS at global route, fast      +0.151 ns
Gcell edges over adjusted capacity  2
Router violations                   0
Antenna violations                  0
Cells, final                        37,247
Cell area, final                    0.438 mm2
Utilization, final                   51.9%
Setup WNS, final, slow              +0.831 ns
Hold WNS, final, fast               +0.139 ns
==================================  ===============

Setup TNS and hold TNS are zero at every stage and corner. The two gcell
edges over the adjusted capacity are one track over each, one at the
south-west corner of the upper-left capture SRAM and one in the MAC
cluster, against 4 on the full outline, and detailed routing cleared them.

The whole sign-off run R06 passed every check on the final layout. Its
slack in the functional mode, on extracted parasitics with 5% OCV, is
listed below. No corner has negative slack, so TNS is zero.

=============  ===========  ==========
Corner         Setup        Hold
=============  ===========  ==========
ss_100C_1v60   +0.929 ns    +0.604 ns
tt_025C_1v80   +3.776 ns    +0.264 ns
ff_n40C_1v95   +4.125 ns    +0.133 ns
=============  ===========  ==========

The worst port register lies 0.071 ns from the mean clock arrival at the
slow corner, and the clock slew is 106 ps at typical. The frozen check
found the logic, the ports, the pin order and the west, east and south pin
shapes unchanged. ``make check-pins`` finds the 28 west, 28 east and 22
south pins identical and the 45 north pins moved by 57.12 um in order, and
the final netlist is proved equal to the RTL by ``make eq-place
EQ_PLACED=build/gfc/narrow/final/gfc.v``.

The pictures below are written by ``make pictures`` and ``make
route-pictures`` with ``OUTLINE=narrow``.

.. figure:: images/gfc_narrow_place.png

   Narrowed revision at placement

.. figure:: images/gfc_narrow_density.png

   Narrowed revision, placement density

.. figure:: images/gfc_narrow_rudy.png

   Narrowed revision, RUDY congestion estimate

.. figure:: images/gfc_narrow_route.png

   Narrowed revision, routed

.. figure:: images/gfc_narrow_congestion.png

   Narrowed revision, global-route congestion

10. Checks and build
====================

Each stage is a make target that builds one outline, chosen by
``OUTLINE=full`` (the default) or ``OUTLINE=narrow``, in its own folder
under ``build/gfc/OUTLINE/``: ``floorplan``, ``place``, ``cts``, ``grt``,
``route`` and ``final``, and the pictures ``pictures`` and
``route-pictures``. ``make doc-images`` copies an outline's pictures here.
A stage runs again only when the content of one of its inputs has changed:
its scripts and settings, the netlist or constraints, and the database of
the stage before. Each stage saves its database and DEF, and runs the same
on the same inputs.

``make check-floorplan`` holds the placed DEF and the flow settings to the
targets of this document, and fails if any of these does not hold:

* the seven SRAMs are fixed, inside the core with 30 um halos clear of its
  edges and 60 um between macros, with top edges on the 6.9 um grid, and no
  placement row or fixed cell lies in a halo;
* the utilization after placement is within one point below the target
  (41% or 47.8%) and six points above it, since the outline of RTL freeze
  holds the smaller netlist of release 1.2 too;
* the full core is 2.2 times as wide as tall and keeps its north strip clear,
  and the narrowed core ends just above the macro halos;
* the SRAM orientations put port 0 against the middle channel, and south and
  east for the transmit history;
* every pin is on its edge and on a routing layer of that edge's direction,
  the west pins within y 250 to 400 um, the east pins within the middle
  channel, and the clock pins within 25 um of x 480 um;
* the chains run from each ``scan_in`` to its ``scan_out`` through every scan
  flip-flop but the spares once, seven balanced chains on ``clk_smp`` and one
  on ``clk_reg``, none crossing a domain or ending on a synchronizer's first
  stage, no spare flip-flop is on a chain unless a metal change has put it
  on a clock (release 1.3), no plain flip-flop is left, and
  ``scan_en`` reaches every scan enable through a buffer tree;
* signals are held to met1 to met4, and the grid to met1, met4 and met5 with
  its pins on met5 and straps that reach both side edges of the die.

``make check-floorplan-fails`` copies the placed DEF to ``/tmp``, turns the
first capture SRAM upside down and moves the first west pin out of its span,
and passes only if the check then fails on both.

The place stage itself stops, with a message that starts with ``gate:``, when
any of the following holds:

* the constraints name an object that does not exist (the timer only warns
  and drops the constraint), or leave an endpoint unconstrained once they are
  read on the stitched design;
* an SRAM is not fixed, reaches outside the core, lies off the manufacturing
  grid, overlaps another SRAM, or has another orientation than its role
  (upper capture row R0, lower row MX, transmit history MY), checked on the
  floorplan and again after legalization, with ``check_placement``;
* a supply pin of any instance is on another net than ``vccd1`` (power) or
  ``vssd1`` (ground), or either net fails ``check_power_grid``.

``make check-place-fails`` runs the place stage on eight damaged copies of
its inputs in ``/tmp`` and passes only if each stops at its gate: constraints
without the sample output delays, constraints that name a missing pin, an
SRAM moved onto its neighbour, turned by 180 degrees, moved one database
unit off the grid or pushed out of the core, a flip-flop powered from
``vssd1``, and a ground strap whose vias are removed.

``make check-pins`` compares the pins of the two final layouts
(``build/gfc/full/final/gfc.def`` and ``build/gfc/narrow/final/gfc.def``),
and fails unless every west, east and south pin has the same layer, shape
and place in both, and the north pins keep their layer, shape, x and order
while moving down with the edge. It builds neither layout, since sign-off
may be reading the full one. ``make check-pins-fails`` moves the first west
pin in a copy of the narrowed DEF and swaps ``reg_req`` with ``reg_ack``,
and passes only if the check then fails on both.

``make check-abstract-pins`` compares each revision's hand-off abstract with
the pins of release 1.0's abstract of the same outline, listed in
``checks/abstract_pins_full.txt`` and ``checks/abstract_pins_narrow.txt``
(generated by ``checks/abstract_pins.py`` from release 1.0's views), and
fails unless the die size and every pin shape, with its layer, direction
and use, are the same. ``make check-abstract-pins-fails`` passes only if the
check fails on the narrowed abstract held to the full outline's pins and on
a copy of the full abstract with ``smp_in_valid`` moved by 0.2 um.

11. Release 1.1 ECO
===================

This section describes release 1.1 as it stands at its commit, e6b26eb,
where the ECO stage and its patches are. In this checkout ``rtl/`` and
``tb/`` hold release 1.1 with the patches applied, and the ECO stage is no
longer part of the build.

Release 1.1 adds the residual alarm (``plan.rst`` section 3.4) to the routed
release 1.0 layout of each revision, with every release 1.0 cell left in its
place and size. ``rtl/`` and ``tb/`` stay at release 1.0, so make rebuilds
both 1.0 layouts through the stages above, and ``make check-release-1.0``
holds their DEFs to the SHA-256 sums of the release run
(``eco/release-1.0.sha256``). The RTL and the bench of release 1.1 are the
patches ``eco/rtl.patch`` and ``eco/tb.patch``, which make applies to copies
under ``build/gfc-eco/``, and ``eco/design.json`` names those copies.
``make final RELEASE=1.1 OUTLINE=full`` (or ``narrow``) builds a revision of
release 1.1 in ``build/gfc-eco/OUTLINE/``.

11.1 Patch
----------

The change needs 19 flip-flops and some logic between existing nets. The
logic is ``eco/gfc_eco_alarm.sv``, written against the 1.0 netlist and
synthesized alone into 92 gates. Release 1.0 reads 0 at 0x15 and in bit 6
of ``STATUS`` and ``IRQ_EN``, so the new read data is ORed into the D inputs
of the 16 ``u_bridge.read_hold`` flip-flops, gated by the transfer strobe so
that they still hold between transfers. The new interrupt term is ORed into
the D input of ``u_regfile.irq_level``, which keeps that flip-flop straight
before its synchronizer. The parts of the ECO are listed below.

=============================  ====================================================
Part                           Cells and connections
=============================  ====================================================
``u_regfile.res_limit[15:0]``  ``sdfstp_1``, set by the ``clk_smp`` reset
``u_regfile.status[6]``        ``sdfrtp_1``, ``RES_HIGH``
``u_regfile.irq_enable[6]``    ``sdfrtp_1``
``u_monitor.power_loaded``     ``sdfrtp_1``, D from ``u_monitor.window_done``
Patch gates                    92 cells named ``eco_alarm_*``, nets likewise
Spliced D pins                 ``u_bridge.read_hold[15:0]``, ``u_regfile.irq_level``
=============================  ====================================================

The flip-flops take the instance and net names that synthesis of the 1.1
RTL gives them, so that the equivalence checks pair them by name, and the
stage stops if a name is in the layout already. ``flow/eco_import.py``
turns the patch netlist into a list of cells for the stage.

11.2 Stage
----------

``flow/eco.tcl`` runs the same on both revisions, each from its own 1.0
final database.

1. The fillers are taken out and an incremental global route is opened.
2. The flip-flops and gates are made and connected, and the D pins spliced.
3. Each new cell starts at the mean place of the cells that it connects to,
   found by relaxation. Every 1.0 cell is locked, detailed placement puts
   the new cells on free sites, and the 1.0 cells get their status back.
4. Each new flip-flop takes the ``clk_smp`` leaf whose buffer is nearest,
   at most two new sinks a leaf, and the reset and scan-enable nets of the
   nearest register-file or monitor flip-flop with the same reset.
   ``power_loaded`` takes all three from ``window_done``, which feeds it.
   Leaves taken from neighbouring flip-flops instead broke the clock slew
   limit of 150 ps at tt_025C_1v80 (up to 174 ps), since their wires grew
   towards the new cells.
5. The new flip-flops are shared over the seven ``clk_smp`` chains, two or
   three each, so that the chains keep 920 or 921 flip-flops. A chain's
   share goes in as one segment before the link nearest to the new cells.
   The narrowed revision takes the full outline's links and order from
   ``scan_links.tcl``, so both revisions have the same chains.
6. The wires of every net whose pins changed are removed, and the
   incremental global route closes. Repair of slew, capacitance, setup and
   hold (hold margin 0.03 ns) may size and buffer only the new cells and
   those nets, since every other cell and net is marked dont-touch, and its
   buffers are legalized with the 1.0 cells locked.
7. Detailed routing completes the removed wires, and the stage checks
   antennas and stops if any 1.0 cell has moved.

The final stage of section 8 then puts the fillers back, with the names that
their places give, and writes the views, parasitics and GDS. The stage
writes ``eco.rpt`` (counts), ``eco_cells.tsv`` (every new cell with its
place) and ``scan_links.tcl``. ``make doc-eco RELEASE=1.1`` copies the cell
list and the links to ``doc/eco/`` and the pictures of the new cells
(``flow/eco_pictures.py``) to ``doc/images/``.

.. figure:: images/gfc_full_eco_zoom.png
   :width: 100%

   New cells of the full outline (red), repair buffers (orange) and the scan
   links before which the new flip-flops sit (yellow).

11.3 Sign-off
-------------

``signoff/gfc_eco.toml`` and ``signoff/gfc_narrow_eco.toml`` include the
locked limits. Their ``[frozen]`` table starts from the revision's 1.0 final
DEF and keeps the ports, pins, pin order, outline, placement and clock tree,
with the 19 new flip-flops excepted from the tree as new sinks. The logic is
not kept, since the change adds gates. ``files.synth`` is the netlist of the
1.1 RTL, so that ``equiv`` and ``rtl`` prove the ECO's netlist against the
changed RTL. ``make signoff`` builds both revisions of both releases, holds
release 1.0 to its DEFs, and runs the command and the project's checks on
release 1.1. ``make signoff-1.0`` does the same for release 1.0.

12. Spare cells
===============

Release 1.2 carries 32 groups of spare cells, so that a later change can be
made in the metal layers alone. Every group holds the same 14 gates and one
tie cell, whose low output holds every input of the group, the flip-flops'
clock, scan enable and scan input included. The outputs are left open. The
spares are ordinary placed cells, so they count in the cell area, the
utilization and the power of the block.

12.1 Group contents
-------------------

The contents of one group are listed below, with the cell widths of the
kit. They are set in the spare section of ``flow/settings.tcl``.

==============================  =====  ==========  ==========
Master                          Count  Width (um)  Area (um2)
==============================  =====  ==========  ==========
``sky130_fd_sc_hd__sdfxtp_1``       2        9.66       52.55
``sky130_fd_sc_hd__nand2_1``        1        1.38        3.75
``sky130_fd_sc_hd__nand2_2``        1        2.30        6.26
``sky130_fd_sc_hd__nor2_1``         1        1.38        3.75
``sky130_fd_sc_hd__nor2_2``         1        2.30        6.26
``sky130_fd_sc_hd__a21oi_1``        1        1.84        5.00
``sky130_fd_sc_hd__a22oi_1``        1        2.76        7.51
``sky130_fd_sc_hd__mux2_1``         1        4.14       11.26
``sky130_fd_sc_hd__mux2_2``         1        4.14       11.26
``sky130_fd_sc_hd__inv_2``          1        1.38        3.75
``sky130_fd_sc_hd__inv_4``          1        2.30        6.26
``sky130_fd_sc_hd__buf_2``          1        1.84        5.00
``sky130_fd_sc_hd__buf_4``          1        2.76        7.51
``sky130_fd_sc_hd__conb_1``         1        1.38        3.75
Group                              15                  133.88
Block, 32 groups                  480                4,284
==============================  =====  ==========  ==========

The 480 cells are 1.3% of the placed cells of the full outline. A cell is
named ``spare_gNN_MASTER_I`` (``spare_g07_nand2_2_0``), the tie cell
``spare_gNN_tie`` and the net that it drives ``spare_gNN_low``, so that a
query on ``spare_g*`` finds a group. A change connects a spare input by
taking it off the group's low net. The combinational spares, the flip-flops,
the tie cells and the low nets are marked dont-touch, which a change must
clear on what it reconnects.

12.2 Placement
--------------

``flow/spares.tcl`` runs in the place stage once the chains are stitched, the
timing-driven global placement has run and ``repair_design`` has buffered
the placed wires, and ahead of legalization. Repair therefore never sizes or
buffers a spare, and the chains never include one. The group places are
found from the placed cells by query:

1. The core is cut into bins of 40 um. A bin is a logic bin when its
   standard cells, taps and spares left out, fill at least 25% of it and its
   centre lies outside every macro halo.
2. An open bin is a logic bin whose density is under the cap of section
   12.3. Groups 0 to 2 take the open bin nearest the centre of the named
   cells of ``u_regfile``, ``u_monitor`` and ``u_output_stage``.
3. The other 29 groups start on the logic bins farthest from every group so
   far. Twenty rounds of k-means, weighted by each bin's cell area, then move
   them, with groups 0 to 2 held, so that each group serves about the same
   cell area. Each ends on the nearest open bin that no group holds yet,
   since a mean between two regions can fall into a halo.
4. The spread groups are numbered from west to east. Each group is laid in
   rows of at most 24 um centred on its place, one padding site between
   cells, and legalization then moves the spares and their neighbours by a
   few sites.

The flip-flops' clock pins lie on the low net, so the tree builder never
sees them as sinks, and the clock trees of the trial in section 12.4 have
6,423 ``clk_smp`` sinks with and without the spares. The places of every
spare in the release layouts are listed in ``doc/spares/spares_full.tsv``
and ``doc/spares/spares_narrow.tsv``, written by ``make spares``. Marked dont-touch, the
spare flip-flops did not stop the tree builder, since none of them is a
sink. The stage writes ``spares.rpt`` with each group's place, and
``place.rpt`` counts the spares in ``spare_cells``.

``flow/spare_list.tcl`` reads a DEF (``INPUT_DEF``) and writes every spare
with its master, group, DEF origin and orientation to a TSV file
(``SPARE_LIST``) whose first line names the script and the DEF. It fails
unless every group holds exactly the contents of section 12.1, placed, so
that a list of a later stage shows whether a spare was removed or resized.
``flow/spare_pictures.tcl`` draws the spares and the clock gates
(``*dlclkp*``) over the layout of a DEF.

12.3 Narrowed revision
----------------------

The narrowed revision adds and removes no spare. The spares come with the
frozen netlist, and ``flow/narrow_floorplan.tcl`` keeps them, although they
drive nothing and the spare buffers are on no port. In the place stage,
``flow/spares.tcl`` finds the existing groups by name and moves each to a
place found by the same steps in the narrowed core.

A group ends on a logic bin of at most 45% cell density that no other group
holds, because in the register file's densest bin a group pushed the read
multiplexer apart and global routing ran over beside it. The narrowed core
is denser, so there the cap rises in steps of 5% until every group has a
bin of its own. In the release layouts the cap stayed at 45% in the full
outline and rose to 55% (54 open bins) in the narrowed one.

12.4 Trial on the release 1.0 floorplan
---------------------------------------

The spare trial ran the place and clock-tree stages of this branch on a copy
of the release 1.0 floorplan database of the full outline, with the
synthesized netlist and constraints of release 1.0. The narrowed revision of
the trial started from the trial's clock-tree database in place of a final
one, through ``flow/narrow_floorplan.tcl``, the place stage and the
clock-tree stage. The same stages from the committed flow without spares
give the reference. The figures of the trial are listed below.

==========================  =========  ======  =========  ========
Figure (trial run)          Full       Full    Narrowed   Narrowed
                            no spares  spares  no spares  spares
==========================  =========  ======  =========  ========
Placed cells, place            37,288  37,768     36,219    36,882
Spare cells, place                  0     480          0       480
Utilization, place (%)           42.9    43.3       49.8      50.3
Setup WNS, place (ns)          -0.063  -0.040     -0.292    -0.533
Placed cells, tree             37,889  38,547     36,764    37,461
Spare cells, tree                   0     480          0       480
Utilization, tree (%)            44.1    44.6       51.1      52.0
Setup WNS, slow, tree (ns)      0.517   0.348      0.212     0.233
Hold WNS, fast, tree (ns)       0.150   0.150      0.151     0.153
==========================  =========  ======  =========  ========

Every spare kept its master and group through both stages of both outlines
(``flow/spare_list.tcl``). The spares add 4,284 um2 of cells. The other
differences between the columns come from the changed placement: an
earlier trial run, whose spare flip-flops were not marked dont-touch, gave
the narrowed revision a place-stage setup WNS of -0.094 ns from a slightly
different full-outline tree, against -0.533 ns here. After the tree, setup
and hold slack are positive in every column. Each group's place in the
trial is listed below, in die coordinates (um) before legalization.

=====  ==================  ================  ===============
Group  Near                Full (x, y)       Narrowed (x, y)
=====  ==================  ================  ===============
00     ``u_regfile``       664.6, 945.4      584.6, 505.4
01     ``u_monitor``       704.6, 465.4      664.6, 225.4
02     ``u_output_stage``  824.6, 425.4      904.6, 345.4
03     spread              104.6, 385.4      64.6, 265.4
04     spread              144.6, 105.4      64.6, 425.4
05     spread              144.6, 265.4      64.6, 545.4
06     spread              184.6, 545.4      144.6, 145.4
07     spread              304.6, 105.4      184.6, 305.4
08     spread              304.6, 425.4      184.6, 545.4
09     spread              344.6, 265.4      224.6, 425.4
10     spread              464.6, 545.4      264.6, 185.4
11     spread              504.6, 105.4      344.6, 65.4
12     spread              504.6, 425.4      384.6, 345.4
13     spread              584.6, 265.4      384.6, 545.4
14     spread              624.6, 705.4      464.6, 225.4
15     spread              744.6, 1,065.4    504.6, 345.4
16     spread              784.6, 225.4      544.6, 65.4
17     spread              824.6, 625.4      584.6, 1,025.4
18     spread              824.6, 785.4      624.6, 705.4
19     spread              864.6, 945.4      624.6, 905.4
20     spread              944.6, 1,105.4    704.6, 105.4
21     spread              984.6, 545.4      704.6, 385.4
22     spread              1,224.6, 545.4    704.6, 625.4
23     spread              1,344.6, 1,105.4  704.6, 1,025.4
24     spread              1,424.6, 545.4    744.6, 825.4
25     spread              1,504.6, 1,105.4  784.6, 265.4
26     spread              1,704.6, 545.4    784.6, 505.4
27     spread              1,704.6, 1,105.4  824.6, 145.4
28     spread              1,944.6, 545.4    824.6, 985.4
29     spread              1,944.6, 1,105.4  864.6, 545.4
30     spread              2,104.6, 1,105.4  864.6, 705.4
31     spread              2,224.6, 545.4    864.6, 825.4
=====  ==================  ================  ===============

The early sign-off run on the trial's placed DEF of each outline passed its
five checks (lock, placement, constrained, sdc and exceptions), with 30,566
timed endpoints as without spares, no register clock pin without a clock
and no unconstrained endpoint. The structure check on the trial's
clock-tree DEF of the full outline found no constant output, unread input
or undriven net. Routing, the final stage, equivalence, the scan shift
simulation, power and full sign-off were not run on the trial.



13. Release 1.2 results
=======================

Release 1.2 builds both revisions anew from the gated RTL in the outline of
RTL freeze, with the tree settings of section 7, the density caps of
``runs/r12_congestion.rst``, the routing reserve of section 8 and the spare
groups of section 12. The results of the release run R15 are listed below,
full / narrowed, from the final stage's reports and the sign-off.

==================================  =============================
Figure                              Full / narrowed
==================================  =============================
Placed cells, spares included       35,540 / 34,936
Cell area                           421,758 / 423,551 um2
Utilization, placed                 40.8% / 47.3%
Utilization, final                  42.8% / 50.2%
Gcell edges over, before routing    0 / 2, one track each
Routing violations                  0 / 0
Setup, ss_100C_1v60, sign-off       +0.355 / +0.418 ns
Hold, ff_n40C_1v95, sign-off        +0.131 / +0.124 ns
clk_smp skew at ss, own report      0.215 / 0.223 ns
Power at the workload               60.48 / 61.04 mW
Static IR drop                      0.23% / 0.23%
==================================  =============================

The spare groups and the 123 clock gates of the release layouts are shown
below.

.. figure:: images/gfc_full_spares.png
   :width: 100%

   Spare groups (green) and clock gates (teal) of the full outline, R16.

.. figure:: images/gfc_narrow_spares.png
   :width: 100%

   Spare groups (green) and clock gates (teal) of the narrowed outline, R16.

The narrowed revision's two gcell edges lie on a column of met4 straps at
x = 566 um, whose via stacks take tracks from the layers below. Detailed
routing routes them with no violation, and they stay listed in
``signoff/pending`` against the aim of no overflow.

13.1 Insertion delay of the narrowed tree
-----------------------------------------

The mean ``clk_smp`` insertion delay at ss_100C_1v60 over the 6,449
registers is 3.009 ns in the full outline and 3.488 ns in the narrowed one
(R16, ``make clock-tree-report`` on the final databases with their
extracted parasitics). In release 1.0 it was 3.757 and 3.051 ns (R07, as
measured in ``runs/r10_clock_tree.rst``). The narrowed tree is later
because it reaches the estimator's datapath gate one buffer deeper and
through a smaller gate, and the tree builder balances every other branch to
that one.

The datapath gate (``u_estimator.u_datapath_gate``) clocks 1,808
flip-flops, 28% of the sinks. It is the first sink that the tree reaches,
and its branch is the deepest, with four buffer levels below the gate in
both outlines. In the full outline the clock-tree stage left the gate where
placement had put it, 385 um south of the centre of its registers, and the
root buffer drives both halves of the tree, which start side by side near
(770, 470), over one net. In the narrowed outline the stage moved the gate
373 um north onto the centre of its registers at (761, 770), and the gate
came out as sdlclkp_1 where the full outline's is sdlclkp_4. The halves of
the narrowed tree start 546 um apart, one at (616, 457) for the west logic
and one at (928, 691) for the datapath gate and the capture side, and the
root reaches them through a lone clkbuf_16 at (769, 571). That buffer
makes every sink of the narrowed tree 0.385 ns later, and the smaller gate
adds 0.114 ns to the datapath branch.

The path from the ``clk_smp`` pin at x = 478.56 um to the datapath gate,
and the branch behind the gate, are compared below. Places are lower-left
corners in die coordinates, distances are Manhattan distances from the
pin, and wire is the routed length of whole nets, the net of the first
split included.

==============================================  ============  ============
Figure (R16, final layouts, ss_100C_1v60)       Full          Narrowed
==============================================  ============  ============
Root clkbuf_16 (um)                             327, 8        473, 98
Tree cells from the root to the first split     1             2
Wire from the pin to the first split (um)       1,100         1,427
Arrival at the cells of the first split (ns)    0.635         1.020
Datapath gate, master and level                 sdlclkp_4, 3  sdlclkp_1, 4
Datapath gate at placement (um)                 830, 500      792, 403
Datapath gate after the tree (um)               830, 506      738, 775
Datapath gate, distance from the pin (um)       857           1,035
Wire from the pin to the datapath gate (um)     1,400         2,127
Arrival at the datapath gate (ns)               1.024         1.428
Gate clock pin to the next buffer (ns)          0.338         0.452
Mean arrival at its 1,808 flip-flops (ns)       2.982         3.480
Mean arrival at all 6,449 registers (ns)        3.009         3.488
``clk_smp`` tree buffers                        908           958
``clk_smp`` tree wire, routed (um)              139,504       133,465
==============================================  ============  ============

The datapath branch is 0.498 ns later in the narrowed tree. Of this,
0.385 ns comes from the lone buffer, 0.019 ns from the first split to the
gate and 0.114 ns from the gate, and the branch behind the gate is
0.020 ns earlier. The narrowed tree has 4% less wire than the full one, so
the total wire length is not the cause.

The tree cells of each level are listed below, with the root buffer at
level 1 and each clock gate counted as a level. A register whose clock
pin lies below a cell of level *n* sits at level *n*.

=====  ===========================  =====  ===========================  =====
Level  Full, clkbuf_16 / 8 / 4      Gates  Narrowed, clkbuf_16 / 8 / 4  Gates
=====  ===========================  =====  ===========================  =====
1      1 / 0 / 0                    0      1 / 0 / 0                    0
2      2 / 0 / 0                    0      1 / 0 / 0                    0
3      4 / 0 / 0                    1      2 / 0 / 0                    0
4      10 / 3 / 1                   0      3 / 0 / 0                    1
5      14 / 14 / 17                 3      7 / 1 / 1                    1
6      21 / 16 / 7                  85     17 / 7 / 3                   0
7      213 / 79 / 21                26     18 / 18 / 9                  86
8      151 / 280 / 54               8      130 / 164 / 5                27
9      -                            -      214 / 289 / 59               8
10     -                            -      1 / 7 / 1                    0
All    416 / 392 / 100              123    394 / 486 / 78               123
=====  ===========================  =====  ===========================  =====

The registers sit at levels 7 and 8 in the full outline and 8 to 10 in the
narrowed one. The clock gates are sdlclkp_1, _2 and _4 after repair (82,
32 and 9 in the full outline, 77, 40 and 6 in the narrowed one), and a
gate takes 0.30 to 0.45 ns from its clock pin to the next cell at ss.
Behind each gate the builder makes a branch of its own. The datapath gate
has four buffer levels behind it, the capture gate three (full) or four
(narrowed), 86 (full) and 88 (narrowed) of the other gates two, and the
small gates one or none. These counts are nearly the same in both
outlines, so the gates add the same levels to both, and the narrowed
tree's extra level lies above them. The other 122 gates are reached 1.60
to 2.79 ns (full) and 1.82 to 3.22 ns (narrowed) into the tree, later than
the datapath gate, so that their registers meet its branch.

The latest and the farthest sinks of each tree are listed below. The
latest lie 0.12 to 0.13 ns after the mean, in the tap bank of the west
logic below the transmit history SRAM (35 to 514 um in x, from 645 um in
y) and on one SRAM clock pin, and they are not far from the pin. Of the
latest 100 sinks, 96 (full) and 95 (narrowed) are tap bank flip-flops, on
average 539 and 586 um from the pin. The farthest sinks arrive at the mean,
and the arrival falls slightly with distance (correlation -0.39 full,
-0.12 narrowed), so distance to the far sinks does not set the insertion
delay. The SRAM clock pin figures rest on the SRAMs' typical-only views
and are estimates.

========  ============================================  =======  ============  ========
Outline   Sink (R16)                                    Arrival  Place (um)    From pin
                                                        (ns)                   (um)
========  ============================================  =======  ============  ========
Full      ``u_tx_history`` SRAM ``clk0``, latest        3.138    35, 645       1,089
Full      ``u_tap_bank.active[541]``, latest flop       3.125    460, 343      361
Full      ``u_estimator.g_tap[23]`` correlator,         3.004    1,646, 1,118  2,285
          farthest
Narrowed  capture bank 1 lane 0 SRAM ``clk0``, latest   3.610    968, 37       526
Narrowed  ``u_tap_bank.shadow[674]``, latest flop       3.604    348, 432      563
Narrowed  capture bank 0 lane 2 read data register,     3.505    2,158, 560    2,240
          farthest
========  ============================================  =======  ============  ========

The trees of both releases are compared below. In release 1.0 the trees
were timing-driven with clkbuf_2 allowed, and the netlist had two clock
gates, so only the totals compare. In both releases the later tree is the
one whose root reaches the first split through a lone buffer. The tree
builder reported far cells joined in twos to fours for the earlier tree
of each release, the narrowed one in release 1.0 (R10 record) and the full
one in release 1.2 (R16 tree-stage logs).

=============  ====  ======  =======  =========  ===========================
Tree           Run   Levels  Buffers  Mean (ns)  Root
=============  ====  ======  =======  =========  ===========================
1.0, full      R07   9       473      3.757      a lone buffer at (904, 467)
1.0, narrowed  R07   10-11   624      3.051      not recorded
1.2, full      R16   7-8     908      3.009      both halves over one net
1.2, narrowed  R16   8-10    958      3.488      a lone buffer at (769, 571)
=============  ====  ======  =======  =========  ===========================

The release 1.0 levels and means are those of R10's report on the release
1.0 final layouts. The buffer counts are those of the ``clk_smp`` tree at
the tree stage of R06, as the release 1.0 layout document gives them, and
R07 rebuilt the R06 layouts unchanged. The per-level counts and masters of
release 1.0 are not in the repository, and its databases were not read.

The release 1.2 figures were read from the R16 final databases with
``make clock-tree-report`` and with read-only queries of the same databases
and of the place and tree-stage DEFs. No tree was rebuilt, so it is not
shown that the narrowed tree would reach 3.0 ns with the gate left at its
placed position or kept at sdlclkp_4. The insertion delay is not a target,
and setup, hold and skew of both revisions met in R16.


14. Release 1.3 metal-only change
=================================

Release 1.3 adds ``CTRL.RES_MUTE`` (``plan.rst`` section 3.5) to the routed
release 1.2 layout of each revision, in the metal layers only. Every cell of
release 1.2 keeps its place, orientation and master, the fill cells
included, and only wires, vias and the pin connections of spare cells
change. ``rtl/``, ``tb/`` and the stages above stay at release 1.2, so make
rebuilds both 1.2 layouts as the start. The RTL and bench changes are the
patches ``eco/rtl.patch`` and ``eco/tb.patch``, which make applies to copies
under ``build/gfc-eco/``, named by ``eco/design.json``.

14.1 Logic from spare cells
---------------------------

The change is five terms between existing nets. Each netlist point is found
by a query from named registers of release 1.2, and the stage stops if the
structure around it is not the one below.

===================  ==================================================  =======================================
Point                Query                                               Function in release 1.2
===================  ==================================================  =======================================
``ctrl_clock``       clock net of every ``u_regfile.control[*]`` flop    ``CTRL`` register's gated clock
``reset_n``          reset net of ``u_regfile.control[0]``               synchronized ``clk_smp`` reset
``scan_enable``      ``SCE`` net of ``u_regfile.control[1]``             ``scan_en``, buffered
``write_bit``        Q net of ``u_bridge.transfer_data[7]``              write data bit 7
``ctrl_select_n``    input of the inverter that drives the one net       read address is not ``CTRL`` (0x01)
                     that pairs with ``control[k]`` in the read terms
                     of at least five of the bits *k* = 0 to 6 (bit 2
                     pairs with the inverted select)
``perform``          the input paired with read data bit 7 on the a22o   transfer carried out this cycle
                     D driver of ``read_hold[7]``; read data bit 7 is
                     the input that is neither its Q nor an input of
                     bit 6's driver
``hold``             the input of that driver that carries               held read data bit 7
                     ``read_hold[7]``'s Q, paired with ``~perform``
``mute_event_n``     input of ``status[0]``'s D driver whose driver      oscillation trip, inverted
                     does not read ``status[0]``; its other load is
                     the monitor's restart gate
``alarm_n``          input of ``status[6]``'s D driver whose driver      alarm condition, inverted
                     reads ``u_monitor.power_loaded``
===================  ==================================================  =======================================

Seven spare cells build the change, from one group where it can serve, so
that the two revisions use the same instances where they serve both.

=========  ==============  ============================================  ======================================
Role       Master          Inputs                                        Output to
=========  ==============  ============================================  ======================================
flop       ``sdfxtp_1``    D from write mux, ``SCE`` ``scan_enable``,    ``RES_MUTE`` (net
                           ``SCD`` scan link, CLK ``ctrl_clock``         ``u_regfile.res_mute``)
write mux  ``mux2_1``      A0 group low net, A1 ``write_bit``,           flop D
                           S ``reset_n``
read mux   ``mux2_2``      A0 ``hold``, A1 ``RES_MUTE``, S ``perform``   the driver's pin of ``hold``
read term  ``nand2_1``     A ``perform``, B ``ctrl_select_n``            the driver's pin of ``~perform``
trip       ``inv_2``       ``mute_event_n``                              alarm gate B1
alarm      ``inv_4``       ``alarm_n``                                   alarm gate A2
alarm      ``a21oi_1``     A1 ``RES_MUTE``, A2 alarm, B1 trip            both loads of ``mute_event_n``
gate
=========  ==============  ============================================  ======================================

The hold term of ``read_hold[7]``'s D driver becomes
``(perform ? RES_MUTE : hold) & (~perform | ctrl_select)``, so that a read
of address 0x01, whose release 1.2 data bit 7 is 0, loads ``RES_MUTE``, and
the register holds as before between transfers. The read data bit itself is
left alone, because it carries the read multiplexer's latest path. A first
version placed a mux on that bit, 180 um from its driver, and left 0.09 ns
of setup slack at global-route estimates. The alarm gate gives
``~(osc_trip | (RES_MUTE & alarm))``, which takes the place of the inverted
trip on both its loads, so that ``STATUS.MUTE`` and the restart follow the
equations of ``plan.rst`` section 3.5. The write mux loads 0 whenever the
reset is asserted, since the flop has no reset pin.

14.2 Choice of spares
---------------------

The stage scores every group by the Manhattan distance from the group's
centre to the pins that each role must reach, summed over the roles, and
takes the group with the lowest score. The full outline runs first and
writes its choice. The narrowed outline takes the same group if its score
there is within 20% of the narrowed outline's best, and its own best
otherwise, and the stage report says which. Within the group each role has
its own master, so the instances follow from the group.

The two inverters take over the nets of weak release 1.2 drivers, an
``o21ai_1`` for the trip and a ``nand2_1`` for the alarm, whose limit of
47.6 fF is reached at about 180 um of wire. The narrowed outline's first
sign-off found the trip's driver at 51.3 fF and 1.59 ns of slew (limit
1.5 ns), 186 um from group 00. Each inverter therefore stays in the chosen
group only within 150 um of its driver, and is otherwise the nearest spare
inverter of its size in any group. The cells used are listed below, as the
stage wrote them in ``eco_cells.tsv``.

==========  ==========================  ==========================
Role        Full outline                Narrowed outline
==========  ==========================  ==========================
flop        ``spare_g00_sdfxtp_1_0``    ``spare_g00_sdfxtp_1_0``
write mux   ``spare_g00_mux2_1_0``      ``spare_g00_mux2_1_0``
read mux    ``spare_g00_mux2_2_0``      ``spare_g00_mux2_2_0``
read term   ``spare_g00_nand2_1_0``     ``spare_g00_nand2_1_0``
alarm gate  ``spare_g00_a21oi_1_0``     ``spare_g00_a21oi_1_0``
trip        ``spare_g00_inv_2_0``       ``spare_g26_inv_2_0``
alarm       ``spare_g25_inv_4_0``       ``spare_g26_inv_4_0``
==========  ==========================  ==========================

The trip inverter of group 00 lies 92 um from its driver in the full
outline and 186 um in the narrowed one, and the alarm inverter 183 and
215 um, so the two revisions differ in these two cells only. The remaining
spares of the group, the buffers among them, stay on the low net for a long
net or a hold repair.

14.3 Clock, scan and reset
--------------------------

The flop is the one new clock sink. It joins the ``CTRL`` register's gated
clock, whose gate opens for a ``CTRL`` write, in reset and in shift. It
takes the scan link from ``u_regfile.control[0]`` to
``u_regfile.control[1]``, which lie on one chain and one clock net, so the
chain grows by one flop and the new shift paths see no clock skew. The
write mux selects the group's low net while ``reset_n`` is low, so the flop
loads 0 at each edge in reset. Hold on the new nets is timed at
ff_n40C_1v95 after routing. A miss is mended with a spare buffer of the same
group, since no cell may be added.

14.4 Routing
------------

The stage clears dont-touch on the reconnected spares and on the group's low
net, destroys the wires of every net whose pins change, and routes those
nets again with an incremental global route and the detailed router, with
the fill cells left in place. The router cannot add a diode, since that is a
base-layer cell, so an antenna violation is mended by moving the net's long
run to a higher layer. The stage reports the cells added, removed, resized
and moved, all of which must be 0, the nets routed again, and the router's
and the antenna checker's violations.

14.5 Results
------------

The figures of both revisions are listed below against release 1.2, from
the whole sign-off runs of R17 that recorded them (``runs/r17_metal_eco.rst``)
and the stage's own report.

==================================  ======================  ======================
Figure                              Full, 1.2 / 1.3         Narrowed, 1.2 / 1.3
==================================  ======================  ======================
Cells added, removed, resized,      - / 0, 0, 0, 0          - / 0, 0, 0, 0
moved
Spare cells used                    - / 7                   - / 7
Nets routed, stage / sign-off       - / 20 / 22             - / 20 / 28
Router and antenna violations       0, 0 / 0, 0             0, 0 / 0, 0
Setup, ss_100C_1v60 (ns)            +0.355 / +0.355         +0.418 / +0.418
Hold, ff_n40C_1v95 (ns)             +0.131 / +0.131         +0.124 / +0.123
Shift setup, ss_100C_1v60 (ns)      +1.625 / +1.623         +1.671 / +1.670
Clock skew, sign-off (ns)           0.171 / 0.171           0.219 / 0.219
Clock slew at tt (ps)               93.8 / 93.8             87.6 / 87.6
Power at the workload (mW)          60.48 / 60.48           61.04 / 61.04
Static IR drop                      0.23% / 0.23%           0.23% / 0.23%
Wire length (mm)                    1,827.1 / 1,829.2       1,741.0 / 1,742.7
==================================  ======================  ======================

The worst setup and hold paths are those of release 1.2, since every new
path has slack to spare. The scan chains of ``clk_smp`` hold 921, 921, 920,
920, 920, 921 and 920 flip-flops, with the ``RES_MUTE`` flop on chain 5.
The spare cells used (red) and the nets routed again (yellow) are shown
below, with the unused spare groups in green. The nets routed again include
whole nets whose pins changed, such as the ``CTRL`` register's gated clock,
the reset branch, the scan enable and the groups' low nets, so their wires
reach beyond the new cells.

.. figure:: images/gfc_full_eco.png
   :width: 100%

   Spare cells used and nets routed again, full outline (R17).

.. figure:: images/gfc_narrow_eco.png
   :width: 100%

   Spare cells used and nets routed again, narrowed outline (R17).

``doc/eco/`` lists the spare cells used with their places and the nets
routed again in each revision, as ``make doc-eco RELEASE=1.3`` copies them
from the stage.

15. Release 2.0 floorplan
=========================

Release 2.0 (``plan.rst`` section 11) has three macros, two 2 KB capture
macros and the transmit history, in an outline of its own. It keeps the
1.x layout's plan throughout: the same halos, spacing, top-edge grid,
power grid, scan structure, clock-tree settings, spare groups and routing
layers. This section gives what differs.

15.1 Outline
------------

The macros stand in one row along the south edge, so the core width is the
row's and the height is whatever gives the target utilization. The core is
sized so that the scan netlist (every flip-flop at its scan twin's area)
fills 46% of the free core, since placement raised the utilization by a
factor of 1.046 in release 1.2 (39.0% to 40.8%). That gives the 48% after
placement that release 2.0 asks for. Width is rounded up to the site and
height to whole rows, and the floorplan stops if the die's width over
height leaves 2.0 to 2.4 or its area exceeds 1,900,000 um2, the
specification's limits.

The derivation is listed below. *A* is the scan area of the 2.0 netlist,
about 0.385 mm2 (release 1.3's 0.384 mm2 and the wider capture port).

=====================  ==================================================  ===============
Quantity               Rule                                                Value
=====================  ==================================================  ===============
Macro row              30 + 479.78 + 60 + 683.10 + 60 + 683.10 + 30 um     2,025.98 um
Core width             the row, in whole sites                             2,026.30 um
Macros with halos      539.78 x 457.50 + 2 x 743.10 x 476.54               0.955 mm2
Free area              *F* = *A* / 0.46                                    0.837 mm2
Core height            (*F* + 0.955 mm2) / width, in whole rows            about 884 um
Die                    core and the 1.x margins of 4.60 and 5.44 um        about 2,035 x 895 um
Die area, ratio        within 1,900,000 um2 and 2.0 to 2.4                 about 1.82 mm2, 2.27
=====================  ==================================================  ===============

The row is wider than a 2.2 to 1 rectangle of the same area (1,998 um), so
the ratio lies above 2.2. Against release 1.3's full outline the die loses
about 1.0 mm2, 35% of its area.

15.2 Macros and channels
------------------------

The placement of each macro is listed below, in core coordinates, with the
port 0 edges of the drawn macro (bottom and left) as they face after the
orientation.

==================  ===========  ====================================  =============================
Macro               Orientation  Place                                 Port 0 faces
==================  ===========  ====================================  =============================
Transmit history    S (R180)     30 um from the west and south edges   north to the logic and east
                                                                       to the pin channel
Capture macro 0     FS (MX)      60 um east of the history, 30 um      north to the logic and west
(even rows)                      from the south edge                   to the pin channel
Capture macro 1     FS (MX)      60 um east of macro 0, 30 um from     north to the logic and west
(odd rows)                       the east and south edges              to the macro channel
==================  ===========  ====================================  =============================

Each top edge lies 0.8 um above a multiple of 6.9 um in die coordinates,
as in release 1.x, so each macro rises by up to 6.9 um from the 30 um
margin. That leaves a row under the capture macros' halos (4.22 um from
the core's south edge to the halo) whose rails would reach no strap, so
every row below the lowest macro halo is removed before the taps, and the
margin under the macros holds no cells. The 60 um between the history and macro 0 is the pin channel, and
the 60 um between the capture macros the macro channel. Both are the
halos of their two macros, so they hold no cells and carry only wires: the
south pins and the side-edge pins of the history and macro 0 (``csb0``,
``web0``, and ``clk0`` and part of ``addr0`` on macro 0) in the pin
channel, and those of macro 1 in the macro channel. After the orientation
``clk0``, ``csb0`` and ``web0`` lie within 50 um of each macro's north edge
and the side-edge address pins within 185 um, so their wires reach the
logic band without running the length of a channel.

15.3 Logic band and data flow
-----------------------------

The standard cells fill one band of about 400 um over the whole width,
north of the macro row, and the placer sees it as one region. The data
flow runs west to east along it: the sample input at the west edge, S1 and
the canceller with the MAC lanes, tap banks and transmit line over the
transmit history, whose port faces them, then the output stage and the
east pins over capture macro 1. The capture writer takes the residual at S2
and the estimator reads the buffer, so both lie over the capture macros,
between the lanes and the output stage. The register file and bridge lie
under the north pins, and the monitor near the output stage. These are
neighbourhoods that the connectivity gives, not fences.

Each capture wrapper's 32 read-data flip-flops must lie within 100 um of
their macro's ``dout0`` pins, which line the macro's north edge from 141
to 530 um of its drawn width. The floorplan check measures the distance of
each one. The write data, masks and addresses of both macros leave the
capture's port registers, which sit between the two macros' pin rows.

15.4 Pins
---------

Every port keeps the edge, layer and order along the edge of release 1.3's
full outline. The groups are listed below, with positions along the edge
in core coordinates.

=======  ======  ===================================  ========  ===========================================
Edge     Layer   Start                                Pitch     Ports
=======  ======  ===================================  ========  ===========================================
West     met3    centred on the band over the         5.44      ``smp_in_*`` (28)
                 history
East     met3    centred on the band over macro 1     1.36      ``smp_out_*`` (28)
North    met2    over the register file               8.28      ``reg_*`` (45)
South    met2    centred in the pin channel           2.30      ``scan_in`` and ``scan_out`` 0 to 3,
                                                                ``test_mode``, ``scan_en``, ``rst_smp_n``,
                                                                ``clk_smp``, ``clk_reg``, ``rst_reg_n``,
                                                                ``scan_in`` and ``scan_out`` 4 to 7 (22)
=======  ======  ===================================  ========  ===========================================

The south pins take 48.3 um of the channel's 60 um, five met2 tracks
apart. The clock pins therefore enter at the west end of macro 0, near the
middle of the lanes and the capture, and ``clk_smp`` climbs the channel to
the band before its tree spreads east and west. ``make check-pins-2k``
holds the final layout's pins to release 1.3's full outline: every port on
the same edge and layer and in the same order along it.

15.5 Power grid, clock, scan and spares
---------------------------------------

The power grid has the layers, widths and pitches of section 4, with the
met5 straps as supply pins from the west to the east die edge. The core is
shorter and narrower, and the logic draws about as much as in release 1.3
while the macros draw 16 mW against 28 mW, so the drop estimate of section
4.1 stays below its 1.x value. Each capture macro draws 3.3 mA at 6 mW
through the straps that cross its ring.

The ``clk_smp`` tree is built with the settings of section 7 and reaches
both capture macros' clock pins behind their gates from the band, and the
history's from the band over it. Its register skew must stay within
0.25 ns (``make clock-tree-report``). The eight scan chains are cut from
west to east as in section 5, and their ports all lie in the pin channel.

The spare groups are placed over the logic band by the rules of section
12.2, with the three groups at the register file, the monitor and the
output stage. The channels hold no cells, so they hold no spares.

15.6 Results
------------

Release 2.0.1 is built by ``make final RELEASE=2.0`` and was signed off in
run R25 (``runs/r25_2k_signoff.rst``), which passed all 29 checks, power
and IR drop among them. After detailed routing, the flow balances the
``clk_smp`` tree again on the extracted wires (section 15.7) and routes
again each net that the antenna check of the open tool lists. The first
cut, release 2.0 (R21), had neither stage and the pin regions of section
15.7's first paragraph. SRAM paths, power and IR drop rest on the macros'
typical-only views and are estimates.

The pictures below show the placement, its density, the routed layout and
the global-route congestion, written by ``make pictures`` and ``make
route-pictures`` with ``RELEASE=2.0``.

.. figure:: images/gfc_2k_place.png

   Release 2.0 at placement

.. figure:: images/gfc_2k_density.png

   Release 2.0, placement density

.. figure:: images/gfc_2k_route.png

   Release 2.0.1, routed

.. figure:: images/gfc_2k_congestion.png

   Release 2.0.1, the one gcell edge over the adjusted capacity at global
   route

Release 2.0.1 is set against the first cut and release 1.3's full outline
in the table below, all from whole sign-off runs (R25, R21 and R18) unless
a source is named.

=====================================  ===================  =================  ===================
Figure                                 Release 2.0.1 (R25)  Release 2.0 (R21)  Release 1.3 full
                                                                               (R18)
=====================================  ===================  =================  ===================
Die (um)                               2,035.50 x 897.60    same               2,488.14 x 1,139.68
Die area (um2)                         1,827,065            same               2,835,683
Width over height                      2.268                same               2.183
SRAM macros, area (um2)                3, 759,789           same               7, 1,410,353
Synthesized cells                      31,441               same               31,336
Placed cells, final, taps apart        37,816               35,964             35,540
Standard-cell area (um2)               437,157              429,651            421,758
Utilization after placement            47.8%                47.8%              40.8%
Utilization of the final layout        51.9%                51.1%              42.8%
Wire length (mm)                       1,717.6              1,706.1            1,829.2
Power at the workload (mW)             48.70                48.47 (R20         60.48
                                                            method)
Setup, func, ss_100C_1v60 (ns)         +1.155               +1.170             +0.355
Hold, func, ff_n40C_1v95 (ns)          +0.145               +0.125             +0.131
Setup, shift, ss_100C_1v60 (ns)        +1.651               +1.731             +1.623
Register skew, project report (ns)     0.244                0.285              0.216
Clock skew, sign-off (ns)              0.269                0.306              0.171
Mean insertion delay (ns)              4.106                3.965              3.009
Port-register skew (ns)                0.108                0.142              0.056
Clock slew at tt (ps)                  111.7                95.7               93.8
Static IR drop, worst rail             0.221%               0.219% (R20        0.23%
                                                            method)
Global-route overflow (edges)          1                    8                  0
DRC, router violations                 0, 0                 0, 0               0, 0
=====================================  ===================  =================  ===================

The worst setup path at ss_100C_1v60 runs inside the estimator, from
``u_estimator.difference_negative[13]`` to
``u_estimator.g_tap[14].u_correlator.high_q[10]``, with 1.155 ns to
spare. The capture's port registers and read path, whose row arithmetic
review finding B-2 moved ahead of the write select, are not among the
worst paths. All 64 read-data registers lie within 42.3 um of their
``dout0`` pins. Section 15.4's north pins start at 834.67 um of the die,
over the register file, and the clock pins lie at 545.33 um
(``clk_smp``) and 547.63 um (``clk_reg``) in the pin channel.

The ``clk_smp`` register skew of 0.244 ns meets the 0.25 ns target, but
sign-off's own skew figure, 0.269 ns, is over it, and global routing
leaves 1 gcell edge one track over the adjusted capacity, in the tap bank
where the 48 tap-bank gates stand together. Both stand in
``signoff/pending``. Detailed routing completes the edge with no
violation.

The mean ``clk_smp`` insertion delay at ss_100C_1v60 is 4.106 ns, 37% of
the 11.02 ns period and 1.097 ns more than release 1.3's 3.009 ns. Its
parts are listed below for the released layout, that of run R25 (final
DEF 132df349e923), and for release 1.3's full outline (R18). They were
read from the final databases with their extracted parasitics and the
project's constraints, the specification's ``buf_2`` driver on the clock
port included, by read-only timer queries at the input of every tree cell.
Each part is averaged over all registers, so the parts add up to the mean.

===========================================  =================  =================  ==========
Part of the mean arrival, ss_100C_1v60       Release 2.0 (R25)  Release 1.3 full   Difference
                                                                (R18)
===========================================  =================  =================  ==========
Pin to the root buffer's input (ns)          0.389              0.156              +0.234
Root ``clkbuf_16`` and its net (ns)          0.513              0.479              +0.034
Lone ``clkbuf_16`` to the first split (ns)   0.330              -                  +0.330
Buffers below the first split (ns)           2.614              2.115              +0.500
Clock gates and their nets (ns)              0.260              0.260              +0.000
Mean arrival at the registers (ns)           4.106              3.009              +1.097
Registers                                    6,493              6,450
Tree cells above a register                  10 to 13, mean     7 to 8, mean       +3.47
                                             11.08              7.61
Buffers below the first split, mean          8.31               5.83               +2.47
===========================================  =================  =================  ==========

The ``clk_smp`` pin lies at x = 545.33 um on the south edge, in the pin
channel, and the logic band begins 486 um higher. Its net climbs the
channel over 506 um of wire to the root buffer at (557, 487) um, in the
band's lowest row. Release 1.3's root stood at the south edge, 160 um from
its pin, with 162 um of wire. The clock input therefore loads its driver
with 0.070 pF against 0.026 pF. Behind the specification's ``buf_2`` that
load costs 0.234 ns up to the root and slows the root's input edge. From
an ideal edge at the pin, as the timing views count (``integration.rst``
section 9), the wire adds 3 ps, the root stage is 0.098 ns faster than
release 1.3's, whose net runs 939 um to the first split, and the
difference in the mean is 0.733 ns (3.492 against 2.759 ns). The driver
on the longer port net thus accounts for 0.364 ns.

Depth makes up the rest. The buffers below the root add 0.83 ns, of which
the faster root gives back 0.10 ns. The root stands above the channel,
557 um from the west edge, while the registers' centre lies at
x = 1,005 um. It reaches the first split, whose two buffers lie at
(793, 626) and (1,019, 637) um, through a lone ``clkbuf_16`` at
(920, 631) um, which adds 0.330 ns. Release 1.3's root drives both halves
of the tree over one net. Levels 1 to 7 of the 2.0 tree hold 1, 1, 2, 6,
12, 15 and 17 tree cells, against 1, 2, 5, 14, 48, 129 and 339 in release
1.3, so the top of the tree fans out slowly along the band. The clock
gates are reached at 2.718 ns on average against 1.702 ns, and behind
them a register passes 0.2 buffers more. The tree builder balances every
branch to the latest one, and in release 2.0 it does so with 53 buffers
in series, each driving one tree cell within 30 um. They stand in front
of 4,366 registers and add 0.340 ns to the mean, against 0.056 ns from
release 1.3's 24. The 59 delay cells of the balancing on the global
routes add 0.019 ns. Each buffer stage below the split is shorter (0.315
against 0.363 ns), which gives back about 0.28 ns of what the 2.47 extra
levels cost. The clock gates cost the same in both releases.

The clock ECO on the routed layout (``flow/clock_eco.tcl``) put 17 delay
buffers in front of wholly early branches. They stand in front of 4,194
registers and add 0.128 ns to the mean, 0.093 ns of it from the two in
front of the datapath gate (1,808 registers) and of one branch of 1,230
registers. They make up most of the difference from the first cut of
this layout (R21), which had no clock ECO and whose mean was 3.965 ns.

Along the path to the register nearest the mean
(``u_estimator.g_tap[20].u_correlator.low_q[3]``, 4.106 ns), the clock
reaches the root at 0.389 ns, the first split at 1.232 ns and the
datapath gate, the sixth cell, at 2.221 ns, behind one of the ECO's delay
buffers, and passes ten cells in all. In release 1.3 the register nearest
the mean (``u_tx_line.line_data[456]``, 3.009 ns) is reached through the
root at 0.156 ns, the first split at 0.634 ns and its gate, the sixth
cell, at 2.151 ns, after eight cells. The tree was not built again, so it
is not shown how much of the depth a clock pin nearer the band or a root
placed further east would save. The insertion delay is not a target, but
the top level must balance ``clk_smp`` to it.

15.7 Routing regions, clock ECO and antenna stage
-------------------------------------------------

Global routing keeps a larger reserve on met1 and met2 over each SRAM's
pin rows. In release 2.0.1 the two capture SRAMs' regions are joined
across the macro channel, and each region's top edge ends on the gcell
line below the logic band (483.0 um over the capture SRAMs, 462.3 um over
the history), so that neither the channel's middle gcell column nor the
band's lowest row, which holds the read-data registers, is cut twice.
This took the overflow from 8 gcell edges to 1 (R23).

The tree builder's estimate read the datapath gate's registers 0.06 ns
later than the extracted wires do, so the tree is balanced once more after
detailed routing (``flow/clock_eco.tcl``, R24). Each pass extracts the
layout and measures every register. In the first pass a delay buffer goes
in front of each branch whose registers are all early and stay below the
latest one. In every pass the tree cells above registers outside a
0.21 ns window are resized within their family where that brings the
registers in and keeps every clock pin within 0.14 ns of slew at the
typical corner. The changed cells are legalized and routed again, and the
passes end at 0.235 ns or after three. The later branches take hold
margin from the paths into them, so hold is then repaired at the fast
corner to 0.13 ns. On the released layout this put in 17 delay buffers,
resized 32 tree cells and added 1,826 hold buffers.

The router's antenna check counts the gate area of every load on a net,
and the open tool's, which sign-off uses, holds each pin on its own. The
antenna stage therefore checks the routed layout with the latter, and
routes each net that it lists again with metal bridges alone, after
removing the net's diodes and unread load gates. On the released layout
this took the tie net into capture SRAM 0's ``clk1`` pin off 450 um of
met4.


16. Release 2.1 clock tree
==========================

Release 2.1 keeps release 2.0.1's RTL, netlist, outline, macros, pins and
placement, and builds its ``clk_smp`` tree anew. It is built with ``make
final RELEASE=2.1`` below ``build/gfc-2k-clock``; its sign-off
configuration is ``signoff/gfc_2k_clock.toml``. The trials behind it are
run R27 (``runs/r27_clock_tree.rst``), its whole sign-off is R30
(``runs/r30_2k_clock_signoff.rst``).

16.1 What the tree serves
-------------------------

Release 2.0's placement gives the tree these sinks and places:

- 6,493 register clock pins: 6,490 flip-flops and the ``clk0`` pins of the
  three SRAMs, each behind its own gate. Their centre lies at
  (1,005.6, 672.9) um. The logic band, the extent of the rows, spans
  x = 4.6 to 2,030.9 um and y = 467.8 to 892.2 um.
- The registers fill the band evenly. Split into eight columns of 254 um
  and two rows of 212 um, the cells hold (south row, west to east) 427,
  562, 491, 588, 434, 335, 414 and 322 registers, and (north row) 125,
  300, 386, 635, 466, 275, 419 and 311.
- 117 clock gates hang on the port net beside 1,445 free flip-flops: the
  48 tap-bank gates with 32 registers each, whose registers spread over
  about 300 by 250 um around (840, 720) um, the datapath gate with 1,808
  registers from x = 740 to 1,951 um, the capture gate (177), 24 line
  gates (25 each), 26 register-file gates, and 17 gates of the output
  stage, monitor, canceller and SRAM ports.
- The ``clk_smp`` pin lies at x = 545.33 um on the south edge, in the pin
  channel between the transmit history and capture SRAM 0. The channel is
  60 um wide and lies wholly in the two macros' halos, so it has no rows;
  one met4 ground strap runs up its middle (x = 542.8 um) from y = 31.84
  um, and the met5 straps cross it every 13.6 um.

In release 2.0.1 the port's net climbed the channel over 506 um to a root
in the band, behind the specification's ``buf_2`` driver, and the mean
insertion delay was 4.106 ns at ss (section 15.6).

16.2 Plan
---------

The plan, as written before the trials:

1. Root at the pin. A ``clkbuf_16`` stands in the channel right behind
   the port, so that the ``buf_2`` drives a few microns, and the root
   drives the long climb.
2. Trunk and balanced top. From the root a trunk runs up the channel and
   along the band to its middle, and an H-tree splits the band into 4 by
   2 regions of 507 by 212 um, one ``clkbuf_16`` at each branching point,
   placed by the script at the points that the rows give
   (``flow/clock_tree.tcl``). Each region's tap is reached in five equal
   stages (root, middle, half, quarter, region).
3. Gates with their registers. Every clock gate whose registers lie in
   more than one region (or clone cell) gets one copy per cell, with the
   same enable and test enable, placed at the centre of its registers
   there.
4. Leaves by the tree builder. Each region's tap net and each gated net
   below it is built by the tree builder (``-clk_nets``).
5. Wiring. The trunk and top nets take a rule of double width and
   spacing on met3 and met4 (the release keeps the tree builder's rule,
   double spacing at minimum width, section 16.4).
6. Hold. The hold margin of the repair follows from the difference
   between the flow's and sign-off's hold figures on the same layout
   (section 16.5), in place of the fixed 0.15 ns.
7. Clock ECO. The stage of release 2.0.1 runs only if the tree built so
   misses the skew targets.

16.3 What the trials showed
---------------------------

Run R27 built each part at the tree stage, on release 2.0's placement, and
judged it by the project's register arrivals with the placement's wire
estimates; the promising ones went through the whole flow
(``runs/r27_clock_tree.rst``). At that stage release 2.0's own tree read a
mean of 3.966 ns with the flip-flops spread over 0.207 ns.

- The designed top was slow. From the port, the root in the band
  (0.40 ns for the port's stage) and the five top stages took 2.56 ns to
  the region taps: each ``clkbuf_16`` stage cost 0.25 to 0.56 ns at ss,
  the long ones most, and an H level costs a whole stage however short
  its span.
- The tree builder balances only within one call's net. Built per net,
  the regions' and gates' trees ended 3.43 to 4.89 ns; with the gated
  nets built first, so that each gate's insertion delay was known, 3.52
  to 4.40 ns (mean 4.14 ns). Across regions nothing balanced them, and
  the regions' own trees took 1.1 to 2.0 ns below their taps.
- Copies of the gates per cluster, by the script, made every tree later
  (4.0 to 4.4 ns). The tree builder's own copies (``-clone_clock_gates``),
  which it places with the registers it gives each copy, made its tree
  earlier (3.711 ns against 3.858 ns at the same leaf slew).
- The tree builder's root followed the port net into the band wherever
  the root stood: with a root at the pin, it put its own root buffer in
  the band ahead of it (3.927 ns). Told to leave the port's net alone, it
  built from the pin root, and the mean fell to 2.953 ns.
- Leaves aimed at 0.22 ns left 4 register clock pins at 155 ps at tt,
  over sign-off's 150 ps; at 0.20 ns sign-off read 134 to 136 ps in the
  trials from the band's root and 121 ps on release 2.1's tree, whose
  slowest clock pin in the project's report is capture SRAM 0's
  ``clk0`` at 144.2 ps.
- Built without timing, the tree left a 0.33 ns skew across a lane's
  adder path (launch 3.112 ns, capture 2.778 ns), and the flow's setup
  slack in ``clk_smp`` fell to 0.41 ns. Built with timing in view and a
  skew limit of 0.15 ns, it kept 0.98 to 1.09 ns.

16.4 Release 2.1's tree
-----------------------

Release 2.1 keeps what paid in the trials and builds the rest with the
tree builder:

- Root at the pin (``flow/clock_root.tcl``). The tree stage adds one row
  of 60 sites to the pin channel, centred on the pin, on the row line at
  32.64 um where the channel's ground strap begins. Its ground rail meets
  that strap; its power rail meets a met4 strap piece at x = 556.6 um that
  climbs to the next met5 power strap (45.44 um). The via stacks and
  patches are copies of those that the grid generator draws in the band.
  A fixed ``clkbuf_16`` stands there behind the port with a tap abutting
  it on each side, so that its n-well is tied, and blockages keep the
  row's other sites empty. With the taps at the row's ends instead, the
  root's n-well was an island and LVS found ``vccd1`` in two pieces (R29,
  design review C-1). A row
  added in the floorplan instead moved the whole placement and lost setup
  (R27, trials F10 and F11); this one leaves release 2.0's placement as
  it is.
- The tree builder builds from the root's output and leaves the port's
  net alone. It builds with timing in view under a skew limit of
  0.15 ns, copies clock gates per cluster of their registers, aims the
  leaves at 0.20 ns at ss, and puts its rule of double spacing at minimum
  width on the upper half of the tree's levels and on both clock ports'
  nets. The same options build ``clk_reg``'s tree, which grows from 18 to
  23 cells and arrives 0.20 ns later at ss (2.339 against 2.137 ns).
- The delay cells of release 2.0's balancing on the first global routes
  stay; on this tree they found no branch to delay.
- Hold is repaired to 0.05 ns (section 16.5).
- No clock ECO: the tree meets both skew targets as built.
- The designed trunk and H-tree of ``flow/clock_tree.tcl`` and its gate
  copies are kept in the flow as trial settings (``clock_plan``
  ``designed`` and ``clone``), not used by the release.

16.5 Hold margin
----------------

On seven layouts the flow's final hold figure at ff_n40C_1v95 and
sign-off's were read on the same DEF:

=============================  ===========  ==========  ==========
Layout                         Flow (ns)    Sign-off    Difference
                                            (ns)        (ns)
=============================  ===========  ==========  ==========
R21 (release 2.0)              +0.129       +0.125      0.004
R24d                           +0.122       +0.118      0.004
R24g                           +0.103       +0.089      0.014
R24i (release 2.0.1)           +0.149       +0.145      0.004
R27 F1                         +0.073       +0.064      0.009
R27 F14                        +0.057       +0.043      0.014
R27 F16 (release 2.1)          +0.058       +0.045      0.013
=============================  ===========  ==========  ==========

Sign-off never read more than 14 ps less than the flow's worst figure.
The worst figures of the two can lie at different endpoints, so ``make
hold-pairs`` (``flow/hold_pairs.tcl``) also pairs them endpoint by
endpoint: the flow's timer on the final database with its fast-corner
SPEF against the slack table of sign-off's func run at ff_n40C_1v95.

=======================  ======  ===============  ==========  ==========
Layout and sign-off run  Pairs   Pairs under      Largest     Largest
                                 0.2 ns           gap, all    gap under
                                                  (ns)        0.2 ns (ns)
=======================  ======  ===============  ==========  ==========
Release 2.0.1, R25       13,323  890              0.037       0.023
Release 2.1, R30         13,400  1,820            0.034       0.028
=======================  ======  ===============  ==========  ==========

Sign-off reads at most 37 ps below the flow at any endpoint. From the
repair on global routes to the final stage the flow's own worst figure
moved by +0.003 to -0.005 ns in the runs above. A margin of 0.05 ns
covers the largest endpoint gap and that drift with about 10 ps left. The
0.15 ns of release 2.0 padded every path by 0.1 ns more than any pair
called for, and release 2.0.1's clock ECO added 1,826 more buffers for a
0.13 ns margin. The worst hold of release 2.1 at sign-off, +0.045 ns, is
the register port path from ``reg_wdata[15]`` to
``u_bridge.transfer_data[15]``, whose input delay counts from
``clk_reg``'s own arrival (design review C-4).

16.6 Results
------------

Release 2.1 is built by ``make final RELEASE=2.1`` (final DEF
511312db6382) and was signed off in run R30
(``runs/r30_2k_clock_signoff.rst``): ``SIGNOFF PASS gfc_2k_clock``, 29
checks passed. Its targets, measured on that layout by R30 and by the
project's reports on the same database:

==============================================  ===========  ==============  ============
Target of release 2.1                           Limit        Release 2.1     Release 2.0.1
                                                             (R30)           (R25)
==============================================  ===========  ==============  ============
Mean ``clk_smp`` insertion delay, ss            <= 3.4 ns    3.222 ns        4.106 ns
Register skew, project report, ss               <= 0.25 ns   0.217 ns        0.244 ns
``clk_smp`` skew, sign-off's figure, ss         <= 0.25 ns   0.200 ns        0.269 ns
Global-route overflow                           none         **4 edges**     1 edge
Placed cells, final stage, hold buffers in      <= 36,000    35,184          37,816
Power at the workload                           < 48.70 mW   47.89 mW        48.70 mW
Clock-tree cells' share of it                   (reported)   6.08 mW         6.92 mW
Setup, func, ss_100C_1v60                       >= +1.155    +1.277 ns       +1.155 ns
Hold, func, ff_n40C_1v95                        >= 0         +0.045 ns       +0.145 ns
==============================================  ===========  ==============  ============

All but the overflow are met. The 4 edges, one track each at (980, 511),
(1,670, 559), (1,366, 580) and (731, 607) um, lie in the dense logic, away
from the clock gates and the channel; gate copies, the routing rule and
more rounds of the final route did not change the count (R27, trials F15
to F18). They stand in ``signoff/pending`` (``grt_overflow_2k_clock``).
Detailed routing completes them with no violation.

The two skew figures count different sinks and arrivals:

- ``make clock-tree-report`` (``flow/clock_tree_report.tcl``) counts the
  6,490 flip-flops and the ``clk0`` pins of the three SRAMs, 6,493
  registers, at ss_100C_1v60 with the project's constraints, the
  specification's ``buf_2`` on the clock port included. A register's
  arrival is the mean of its early and late arrival, and the skew is the
  latest less the earliest: 3.151 to 3.367 ns. The clock gates' own
  clock pins (196, arrivals 1.262 to 2.907 ns) are reported apart and not
  counted.
- Sign-off's ``clock_skew_ns`` counts the 6,490 flip-flop clock pins that
  its func run at ss_100C_1v60 lists as ``clk_smp`` sinks, without the
  SRAM clock pins and the gates: arrivals 3.176 to 3.375 ns, mean
  3.246 ns (``clock_latency_ns``).

The pictures below are of the released layout, written by ``make
route-pictures RELEASE=2.1`` and copied by ``make doc-images
RELEASE=2.1``. Its placement is release 2.0's (section 15.6).

.. figure:: images/gfc_2k_clock_route.png

   Release 2.1, routed. The root's net climbs the pin channel on met4
   from the ``clk_smp`` pin at x = 545.33 um.

.. figure:: images/gfc_2k_clock_congestion.png

   Release 2.1, the 4 gcell edges over the adjusted capacity at global
   route

The figures of R30 beside R25's:

=====================================  ===================  ===================
Figure                                 Release 2.1 (R30)    Release 2.0.1 (R25)
=====================================  ===================  ===================
Placed cells, final, taps apart        35,184               37,816
Standard-cell area (um2)               422,725              437,157
Utilization of the final layout        50.2%                51.9%
Clock-tree cells, ``clk_smp`` and      650, 196             1,226, 119
clock gates
Hold buffers inserted by the flow      185                  2,309
Wire length (mm)                       1,710.5              1,717.6
Power at the workload (mW)             47.89                48.70
Setup, func, ss_100C_1v60 (ns)         +1.277               +1.155
Hold, func, ff_n40C_1v95 (ns)          +0.045               +0.145
Setup, shift, ss_100C_1v60 (ns)        +1.838               +1.651
Port-register skew (ns)                0.082                0.108
Clock slew at tt (ps)                  120.6                111.7
Static IR drop, worst rail             0.218%               0.221%
DRC, router violations                 0, 0                 0, 0
=====================================  ===================  ===================

The worst setup path at ss_100C_1v60 runs through the estimator's carry
chain, from ``u_estimator.difference_negative[0]`` to
``u_estimator.g_tap[7].u_correlator.carry_q``, with 1.277 ns to spare;
both registers hang below the datapath gate, which the clock now reaches
as the third cell after the pin (1.707 ns at the gate's output). The
worst hold, +0.045 ns at ff_n40C_1v95, is the register port's path from
``reg_wdata[15]`` (section 16.5). The flow's final figure is +0.058 ns
after the repair to 0.05 ns, and sign-off reads 13 ps less; release
2.0.1's repair to 0.15 and 0.13 ns left +0.145 ns.

The parts of the mean ``clk_smp`` arrival are set against release
2.0.1's below, both read by ``make clock-parts`` (``flow/clock_parts.tcl``)
from the final databases and their slow-corner SPEF, with the
specification's ``buf_2`` on the clock port, averaged over the 6,493
registers. On release 2.0.1 its classes give the figures of section 15.6:
the port's stage there is 15.6's pin to the root, and the buffers above
the gates hold 15.6's lone ``clkbuf_16`` and the buffers below the first
split that lie ahead of a gate.

===========================================  ==============  ==============  ==========
Part of the mean arrival, ss_100C_1v60       Release 2.1     Release 2.0.1   Difference
                                             (R30 layout)    (R25 layout)
===========================================  ==============  ==============  ==========
Port's stage (``buf_2`` and its net) (ns)    0.082           0.389           -0.307
Root ``clkbuf_16`` and its net (ns)          0.396           0.513           -0.117
Buffers above the gates (ns)                 1.745           2.128           -0.383
Clock gates and their nets (ns)              0.276           0.260           +0.016
Buffers below the gates (ns)                 0.722           0.815           -0.093
Mean arrival at the registers (ns)           3.222           4.106           -0.884
Buffers above the gates, mean per register   4.70            7.05            -2.35
Buffers below the gates, mean per register   1.86            2.26            -0.40
===========================================  ==============  ==============  ==========

This answers what section 15.6 left open. The root at the pin takes
0.307 ns off the port's stage, since the ``buf_2`` now drives a few
microns in place of 506 um, and 0.117 ns off the root's own stage, whose
input edge is sharp. Most of the rest, 0.383 ns, comes from 2.35 fewer
buffers above the gates: built from the pin with timing in view, the tree
has no lone buffer before its first split and reaches the datapath gate,
whose 1,808 registers are 28% of all, after two buffers behind the root.
The tree builder's gate copies stand with their registers, and fewer
buffers follow the gates (1.86 against 2.26).

From an ideal edge at the pin, as the timing views count, the mean is
3.088 ns at ss_100C_1v60, 1.703 ns at tt_025C_1v80 and 1.134 ns at
ff_n40C_1v95 (release 2.0.1: 3.492, 1.922 and 1.272 ns); the views' arcs
are in ``integration.rst`` section 10.

16.7 Release 2.1.1
------------------

Release 2.1.1 is laid out from the repaired netlist (a4b102294e9b, two
flip-flops and a few gates more than release 2.0's) with the outline,
macros, pins, root and tree options of section 16.4. Placement starts
anew, and on its result two of section 16.4's settings no longer served
(R33, ``runs/r33_repair_layout.rst``):

- The branches are not balanced on the first global routes. On this
  placement the balancing put 44 delay buffers in front of branches that
  the routed layout then clocked latest, 0.26 ns after the earliest, and
  one of them delayed the launch of the worst setup path.
- Setup is repaired to a margin of 1.0 ns on the tree and global-route
  stages. Without it the new placement's longer data paths left
  +0.665 ns at sign-off, with 145 endpoints below release 2.0.1's
  +1.155 ns, most of them in the estimator's correlators. The margin took
  139 cells.

Release 2.1.1 is built by ``make final RELEASE=2.1`` (final DEF
60c6fb5bf946) and was signed off in run R34
(``runs/r34_repair_signoff.rst``): ``SIGNOFF PASS gfc_2k_clock``, 29
checks passed. Release 2.1's targets, measured on that layout:

==============================================  ===========  ==============  ============
Target of release 2.1                           Limit        Release 2.1.1   Release 2.1
                                                             (R34)           (R30)
==============================================  ===========  ==============  ============
Mean ``clk_smp`` insertion delay, ss            <= 3.4 ns    3.329 ns        3.222 ns
Register skew, project report, ss               <= 0.25 ns   0.244 ns        0.217 ns
``clk_smp`` skew, sign-off's figure, ss         <= 0.25 ns   0.214 ns        0.200 ns
Global-route overflow                           none         **12 edges**    **4 edges**
Placed cells, final stage, hold buffers in      <= 36,000    35,230          35,184
Power at the workload                           < 48.70 mW   47.93 mW        47.89 mW
Clock-tree cells' share of it                   (reported)   6.04 mW         6.08 mW
Setup, func, ss_100C_1v60                       >= +1.155    +1.314 ns       +1.277 ns
Hold, func, ff_n40C_1v95                        >= 0         +0.050 ns       +0.045 ns
SRAM address and mask pin slew, every corner    <= 0.5 ns    0.325 ns        -
==============================================  ===========  ==============  ============

All but the overflow are met. The 12 edges, one track each, lie in the
logic band: five at x = 1,249 to 1,318 um, y = 455 to 518 um, five in a
column at x = 842 to 849 um, y = 669 to 745 um, one at (538, 469) um
beside the pin channel and one at (759, 642) um. No trial aimed at them,
and they stand in ``signoff/pending``
(``grt_overflow_2k_clock``). Detailed routing completes them with no
violation.

The SRAM pins' slew is read by ``make check-macro-slew``
(``flow/macro_slew.tcl``) on the final layout at each corner, since
sign-off's timer takes no limit on a pin; its worst is
``u_capture.g_macro[1].u_sram.u_macro/wmask0[2]``, 0.325 ns at ss,
0.193 ns at tt and 0.138 ns at ff.

The tree builder copied the clock gates into 156 (196 in release 2.1).
The parts of the mean arrival, by ``make clock-parts``:

===========================================  ==============  ==============
Part of the mean arrival, ss_100C_1v60       Release 2.1.1   Release 2.1
                                             (R34 layout)    (R30 layout)
===========================================  ==============  ==============
Port's stage (``buf_2`` and its net) (ns)    0.083           0.082
Root ``clkbuf_16`` and its net (ns)          0.417           0.396
Buffers above the gates (ns)                 1.800           1.745
Clock gates and their nets (ns)              0.271           0.276
Buffers below the gates (ns)                 0.759           0.722
Mean arrival at the registers (ns)           3.329           3.222
Buffers above the gates, mean per register   4.62            4.70
Buffers below the gates, mean per register   1.90            1.86
===========================================  ==============  ==============

From an ideal edge at the pin the mean is 3.195 ns at ss_100C_1v60,
1.762 ns at tt_025C_1v80 and 1.172 ns at ff_n40C_1v95; the views' arcs
are in ``integration.rst`` section 11.

.. figure:: images/gfc_2k_repair_route.png

   Release 2.1.1, routed

.. figure:: images/gfc_2k_repair_congestion.png

   Release 2.1.1, the 12 gcell edges over the adjusted capacity at global
   route
