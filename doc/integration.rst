.. ===========================================================================
.. integration.rst : notes for chip integration of the GFC block
.. ===========================================================================

========================
GFC integration notes
========================

1. Deliverables
===============

The block is delivered in two revisions that share one netlist: the full
outline of the current stepping and the narrowed outline of the next one.
Each revision's views are written from its final database by ``make views
OUTLINE=full`` or ``OUTLINE=narrow`` into
``build/gfc/<outline>/views/handoff/``, and ``make signoff`` builds and
checks both. This checkout builds release 1.2 (section 7). Releases 1.0 and
1.1 have the same views and are built at their own commits (section 6).
The views of a revision are listed below.

======================  ===================================  ===================================================
View                    File                                 Contents
======================  ===================================  ===================================================
GDS                     ``gfc.gds``                          merged layout, block pins on datatypes 16 and 20
Abstract                ``gfc.lef``                          die, pins on their layers, supply pins, obstructions
Pin definitions         ``gfc_pins.def``                     die area and every pin with its layer, shape and
                                                             place, nothing else
Netlist                 ``gfc.v``                            logic netlist without taps and fillers
Netlist with supplies   ``gfc_pwr.v``                        the same cells with their supply pins on ``vccd1``
                                                             and ``vssd1``, plus the tap cells, for LVS at the
                                                             top level; fillers are left out
Parasitics              ``gfc_<corner>.spef``                extracted from the final layout
Timing views            ``gfc_<corner>.lib``                 one model per corner, written with only that
                                                             corner loaded
Constraints             ``gfc_func.sdc``, ``gfc_shift.sdc``  plain SDC of each mode (section 3.2)
======================  ===================================  ===================================================

``<outline>`` is ``full`` or ``narrow`` and ``<corner>`` is one of
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. ``make check-views`` runs the
checks below on a revision's views, and ``make check-views-fails`` shows that
each of them fails on a damaged copy.

* The abstract has the final DEF's die size and each pin on the DEF's
  layers. The pin definitions hold only the die and the pins, each with the
  shapes of the final DEF, and agree with the abstract.
* Every timing view reads back and has the abstract's signal and supply pins
  with their directions.
* The netlist with supplies has every instance of the logic netlist with the
  same cell and signal connections, and every supply pin on ``vccd1`` or
  ``vssd1``.
* Each hand-off SDC is read alone into a new timer session with the
  delivered netlist and parasitics. Its worst setup at ss_100C_1v60, its
  worst hold at ff_n40C_1v95 and the slack at every port agree within 1 ps
  with those of the project's own constraints in the same timer.

2. Pins
=======

The sample input lies on the west edge and the sample output on the east
edge, both south of the strip that the narrowed revision removes. The
register port, the interrupt and the mute status lie on the north edge, and
the clocks, resets and scan pins on the south edge. All signal pins are on
met2 (north and south edges) or met3 (west and east edges).

``make check-pins`` compares the two revisions' final DEF files and passes
only when every west, east and south pin has the same layer, shape and
position in both, and the north pins keep their order. On the release
layouts it reports the 28 west, 28 east and 22 south pins identical and the
45 north pins moved 57.12 um down in their order.

3. Clocks, resets and constraints
=================================

3.1 Clocks and resets
---------------------

``clk_smp`` (90.72 MHz) and ``clk_reg`` (50 MHz) are asynchronous to each
other. The block has its own reset synchronizers, so both resets may be
asserted and released at any time relative to their clocks. In
``test_mode`` the synchronizers are bypassed and the resets act directly.

Port budgets count from the clock's arrival at the block's registers. The
top level balances its clock to that arrival, which the timing views carry
inside their arcs, counted from the clock pin. The arrivals of the release
1.2 layouts (R16), in ns from the clock pin, are listed below. Early and
late are those of the reference register nearest the mean, with the
block's 5% OCV. The hand-off SDC counts every ``-max`` delay from the late
arrival at ss_100C_1v60 and every ``-min`` delay from the early arrival at
ff_n40C_1v95.

========  =============  ============  ===========  ==========  ===========  ==========
Clock     Corner         Full, early   Full, late   Full, mean  Narrowed,    Narrowed,
                                                                early/late   mean
========  =============  ============  ===========  ==========  ===========  ==========
clk_smp   ss_100C_1v60   2.858         3.158        3.008       3.312/3.661  3.487
clk_smp   ff_n40C_1v95   1.044         1.154        1.099       1.203/1.330  1.266
clk_reg   ss_100C_1v60   1.319         1.458        1.387       1.625/1.796  1.710
clk_reg   ff_n40C_1v95   0.482         0.533        0.507       0.594/0.657  0.624
========  =============  ============  ===========  ==========  ===========  ==========

3.2 Hand-off constraints
------------------------

``gfc_func.sdc`` and ``gfc_shift.sdc`` are plain SDC: clocks, uncertainty,
case analysis, drivers and loads, port delays with the arrivals above
written in as numbers, the scan ports by name under their chain's clock,
and the crossing bounds and exceptions with the objects named. They source
nothing. Their header lists the arrivals of both corners. Because the
``-min`` delays carry the fast corner's arrival and the ``-max`` delays the
slow corner's, a file times setup at ss_100C_1v60 and hold at ff_n40C_1v95
as signed off. Hold at the slow corner and setup at the fast or typical
corner are to be timed with the project's own constraints.

3.3 Input hold
--------------

The inputs' hold arcs are met with the specification's driver
(``sky130_fd_sc_hd__buf_2``) at every corner. Timing repair gives the sample
inputs 150 ps of hold margin beyond the flow's own, so that their hold does
not rest on that driver. Without any driver, as the fast timing view is
written, the worst hold at the west pins is +0.198 ns on the full outline
and +0.214 ns on the narrowed one. The worst hold of the whole fast view
without drivers is at ``scan_in[6]``, +0.107 ns on the full outline and
+0.022 ns on the narrowed one, so the scan inputs want a driver no faster
than ``buf_2`` in test. These figures without drivers are release 1.0's
and were not measured again for release 1.2, whose repair keeps the same
margin at the sample inputs.

4. Power
========

The block's supply pins are ``vccd1`` (power) and ``vssd1`` (ground), as in
the abstract. They are the horizontal met5 straps over the whole core, which
the top-level ring feeds at their west and east ends, at x 0 and
x 2,494.58 um of the die. The cells' ``VPWR`` and ``VGND`` pins and the
SRAMs' ``vccd1`` and ``vssd1`` pins are on these two nets, the SRAMs through
their own met4 rings. The static drop inside the block is within 3% of
1.8 V per rail with each SRAM at 4 mW. The top level's drop adds to the
block's, so the chip's budget must leave room for both.

5. Timing notes
===============

The timing views are written from the functional constraints without their
input drivers. Their arcs carry the block's own on-chip variation, 5% early
and late on every cell and net, and the extra derate of the SRAMs' typical
view, 10% on their delays and checks. The top level therefore applies the
following.

==========================================  ========================================================
Item                                        At the top level
==========================================  ========================================================
OCV derate on the block's arcs              must not be applied; the arcs carry it already
OCV derate on top-level cells and nets      applied as usual, up to the block's pins
Clock uncertainty                           applied as usual; the arcs carry none (checked on the
                                            setup arc of ``smp_in_valid`` at ss_100C_1v60)
Input drivers and output loads              the top level's own cells and wires
Clock latency inside the block              must not be added; the arcs count from the clock pin
==========================================  ========================================================

The SRAM macros have typical Liberty only, and every figure that rests on
it is an estimate. Crossings between the two clocks inside the block are
bounded by ``set_max_delay -ignore_clock_latency`` and need no exception at
the top level. The register port's inputs and outputs have 10 ns of the
20 ns period outside the block.

6. Release 1.1
==============

Release 1.1 adds the residual alarm (``RES_LIMIT`` at 0x15,
``STATUS.RES_HIGH`` and ``IRQ_EN`` bit 6, ``interface.rst`` section 3.2) to
both revisions by an ECO on their release 1.0 layouts. At its commit,
e6b26eb, its views are built by ``make views RELEASE=1.1 OUTLINE=full`` or
``OUTLINE=narrow`` into ``build/gfc-eco/<outline>/views/handoff/``, with the
same files and checks as in section 1, and those of release 1.0 at commit
7d6f931 by ``make views``. What release 1.1 gave the top level anew is
listed below.

======================  =========================================================
View or item            Release 1.1 against release 1.0
======================  =========================================================
Abstract, pin DEF       byte-identical: the die, pins, supply pins and routing
                        obstructions are unchanged
GDS                     new: 120 cells added in each revision, the wires of
                        106 (full) and 108 (narrowed) nets routed again, no
                        cell moved or resized
Netlists                new: 19 scan flip-flops, 92 gates and the repair
                        buffers added
Parasitics              new
Timing views            new, written from the 1.1 layouts
Constraints (SDC)       same commands; the port delays, which follow the
                        clock arrivals, differ by up to 10 ps
Scan chains             the seven ``clk_smp`` chains hold 920 or 921
                        flip-flops (1.0: 917 or 918); test patterns must be
                        generated again
Register map            ``RES_LIMIT`` and bit 6 of ``STATUS`` and ``IRQ_EN``;
                        a 1.0 host reads 0xFFFF at 0x15 and bit 6 of ``IRQ_EN``
                        as written, and sees no other change
======================  =========================================================

Pins, clocks, resets, power feed and the timing notes of sections 2 to 5
hold unchanged.

7. Release 1.2
==============

Release 1.2 puts clock gates in front of the register banks and the SRAM
clocks (``plan.rst`` section 8.1) and builds the layout of both revisions
anew from that RTL, with the function, ports and register map of release
1.1. The views are those of section 1, built by ``make views``. What the
top level takes anew is listed below.

======================  =========================================================
View or item            Release 1.2 against release 1.1
======================  =========================================================
Pins                    unchanged: every pin of each revision's abstract has
                        the place, layer and size of release 1.0's
                        (``make check-abstract-pins``), and the die is
                        unchanged
Abstract                new antenna figures on the pins; die, pins and supply
                        pins as before
GDS, netlists           new: 35,540 (full) and 34,936 (narrowed) placed
                        cells, 123 clock gates (``sdlclkp``), 480 spare
                        cells in 32 groups
Parasitics              new
Timing views            new, written from the 1.2 layouts
Clock insertion delay   mean ``clk_smp`` arrival at the registers 3.01 ns
                        (full) and 3.49 ns (narrowed) at ss_100C_1v60,
                        against 3.76 and 3.05 ns in release 1.0; the
                        arrivals of section 3.1 are those of release 1.2,
                        and the hand-off SDC carries them
Power at the workload   60.48 / 61.04 mW (release 1.1: 80.1 / 81.2 mW), of
                        which 28 mW is the SRAMs' assumed 4 mW each; the
                        static drop is 0.23% in both
Scan chains             eight chains as before; the seven ``clk_smp`` chains
                        hold the same flip-flops, ordered anew by the new
                        placement, and the 64 spare flip-flops are on no chain.
                        Test patterns must be generated again, and the
                        pattern generator must model the clock gates:
                        ``scan_en`` opens every gate in shift, and in capture
                        each gate follows its enable
Register map            unchanged
======================  =========================================================

The spare cells (``doc/floorplan.rst`` section 12, with their places in
``doc/spares/``) can take a later change in the metal layers alone.

8. Release 1.3
==============

Release 1.3 adds ``CTRL.RES_MUTE`` (``interface.rst`` section 3.2) to both
revisions by a change in the metal layers of their release 1.2 layouts
(``floorplan.rst`` section 14). Its views are built by ``make views
RELEASE=1.3 OUTLINE=full`` or ``OUTLINE=narrow`` into
``build/gfc-eco/<outline>/views/handoff/``, with the same files and checks
as in section 1. What the top level takes anew is listed below.

======================  =========================================================
View or item            Release 1.3 against release 1.2
======================  =========================================================
Pins, abstract          unchanged: no cell, pin, supply pin or obstruction moved,
                        and each abstract's pins equal release 1.0's
                        (``make check-abstract-pins``)
Base layers             unchanged: no cell added, removed, moved or resized, the
                        fill included (sign-off ``frozen``)
Masks                   new masks for the metal and via layers listed below, per
                        revision; every other layer is unchanged
GDS, netlists           new: seven spare cells connected, one of them a scan
                        flip-flop on a clock (``RES_MUTE``)
Parasitics              new
Timing views            new, written from the 1.3 layouts
Constraints (SDC)       same commands
Scan chains             the ``RES_MUTE`` flip-flop sits between
                        ``u_regfile.control[0]`` and ``control[1]`` on chain 5,
                        which grows by one; test patterns must be generated
                        again
Register map            ``CTRL`` bit 7 ``RES_MUTE``; a 1.2 host reads bit 7 as
                        written and sees no other change, and must write it as 0
======================  =========================================================

``checks/mask_layers.py`` compares the 1.2 and 1.3 GDS of one revision
layer by layer, on the flattened geometry and the labels, and lists every
layer with the polygons and area of the difference. It fails on a missing,
empty, truncated or unreadable GDS, and on a differing layer that the
platform's layer table does not name (``make check-mask-layers-fails``).
``make check-mask-layers OUTLINE=full`` (or ``narrow``) writes the list to
``build/mask/layers_<outline>.txt`` and fails if a layer other than a metal
or via layer differs. The layers that differ are listed below.

==============  =========  ========================  ========================
Layer           GDS        Full: polygons, um2       Narrowed: polygons, um2
==============  =========  ========================  ========================
mcon            67/44      94, 1.3                   104, 1.6
met1            68/20      1,457, 114.1              1,199, 61.1
via             68/44      219, 4.9                  151, 3.4
met2            69/20      1,779, 216.4              1,042, 148.0
via2            69/44      133, 5.3                  109, 4.4
met3            70/20      726, 310.3                542, 239.5
via3            70/44      67, 2.7                   46, 1.8
met4            71/20      253, 336.4                174, 273.7
==============  =========  ========================  ========================

The figures are the polygons and area of each layer's difference (the XOR
of the two releases' flattened shapes), from the release run R18
(``runs/r18_release.rst``). Every other layer of the platform's table,
met5 and via4 included, is the same in both revisions, and no label moved.

9. Release 2.0
==============

Release 2.0 is a derivative for a new SoC with the function, ports,
registers and constraints of release 1.3 (``ID`` unchanged), whose header
capture uses two ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros
(``plan.rst`` section 11) in an outline of its own (``floorplan.rst``
section 15). Its views are built by ``make views RELEASE=2.0`` into
``build/gfc-2k/2k/views/handoff/``, with the files and checks of section 1.
``make check-views RELEASE=2.0`` passed on them, with both plain SDC files
within 1 ps of the project's constraints.

The outline and pins are listed below, in die coordinates.

==========  ======  ===================================================
Edge        Layer   Pins
==========  ======  ===================================================
West        met3    ``smp_in_*`` (28), y 605.54 to 752.42 um
East        met3    ``smp_out_*`` (28), y 670.82 to 707.54 um
North       met2    ``reg_*`` (45), x 834.67 to 1,198.99 um, 8.28 um apart
South       met2    scan, test, reset and clock pins (22), x 520.03 to
                    568.33 um, 2.3 um apart; ``clk_smp`` at 545.33 um
Supplies    met5    ``vccd1`` and ``vssd1`` straps from the west to the
                    east die edge, 27.2 um apart per net
==========  ======  ===================================================

Every port keeps the edge, layer and order along it of release 1.3's full
outline (``make check-pins-2k``), but the positions are new. What differs
from release 1.3 for the top level is listed below.

======================  =========================================================
View or item            Release 2.0 against release 1.3, full outline
======================  =========================================================
Outline                 2,035.50 x 897.60 um, 1,827,065 um2, against 2,488.14 x
                        1,139.68 um
Pins                    same edges, layers and order; new positions (above);
                        all south pins in the 60 um channel between the
                        transmit history and the first capture macro
Macros                  three: the transmit history (32x256) and two 2 KB
                        capture macros, in one row along the south edge; the
                        block's abstract obstructs them as before
Supplies                ``vccd1`` and ``vssd1`` on met5 as before; the
                        workload draws 48.70 mW (27.1 mA, sign-off R25),
                        16 mW of it the macros' assumed power, and the
                        block's own drop is 3.99 mV (0.22%) with feeds at
                        both die edges
Timing views            new; ``clk_smp`` insertion from the clock pin 3.40 to
                        3.65 ns at ss_100C_1v60 (2.67 to 2.89 ns in 1.3), so
                        the top level must balance ``clk_smp`` anew (below)
Constraints (SDC)       same commands
Scan chains             eight chains as before, the ``clk_smp`` chains 927 to
                        928 flip-flops; test patterns must be generated again
Register map            release 1.3's, ``CTRL.RES_MUTE`` included
======================  =========================================================

The timing views carry the ``clk_smp`` insertion delay on the clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. These are the
arrivals at the earliest and at the latest register, without the block's
OCV, counted from the clock pin and tabled against its input transition.
The top level must balance its ``clk_smp`` to them. Their values in ns,
for a rising clock with an ideal edge at the pin, are listed below with
the mean over all registers, which the timer gives on the same netlist,
parasitics and constraints. They were read from the hand-off views of the
released layout, that of run R25 (final DEF 132df349e923), and of release
1.3's full outline (R18).

=============  ========  ========  ======  ========  ========  ======
Corner         2.0       2.0       2.0     1.3       1.3       1.3
               earliest  latest    mean    earliest  latest    mean
=============  ========  ========  ======  ========  ========  ======
ss_100C_1v60   3.403     3.648     3.492   2.673     2.888     2.759
tt_025C_1v80   1.858     2.023     1.922   1.471     1.579     1.517
ff_n40C_1v95   1.218     1.346     1.272   0.980     1.051     1.011
=============  ========  ========  ======  ========  ========  ======

At ss_100C_1v60 an input transition of 0.224 ns adds 0.10 ns to both
arcs. The clock input's capacitance is 0.070 pF against 0.026 pF
in release 1.3, most of it the 506 um of wire up the pin channel to the
root buffer. The hand-off SDC counts its port delays from arrivals that
include the specification's ``buf_2`` driver on that wire (mean 4.106 ns
at ss_100C_1v60 and 1.472 ns at ff_n40C_1v95), about 0.6 ns above the
view at ss_100C_1v60. The clock ECO's 17 delay buffers make the tree
later by 0.128 ns at ss_100C_1v60. The cause of the later tree is given
in ``floorplan.rst`` section 15.6.

Release 2.0.1 is signed off: run R25 passed every check of the command
on the released layout, power and IR drop included. Sign-off's own
``clk_smp`` skew figure, 0.269 ns, is over the release's 0.25 ns, while
the project's register skew is 0.244 ns, and global routing leaves one
gcell edge over its reserve (``floorplan.rst`` section 15.6). Neither
changes a view. The first cut, release 2.0 at commit 69d41c3, had other
views (clock arcs 3.28 to 3.56 ns at ss_100C_1v60), which release 2.0.1's
replace.

Release 2.1 (section 10) has the same outline and pins with a tree of its
own. Its ``clk_smp`` arcs from an ideal edge are 3.017 to 3.234 ns at
ss_100C_1v60, 1.656 to 1.781 ns at tt_025C_1v80 and 1.098 to 1.184 ns at
ff_n40C_1v95 (means 3.088, 1.703 and 1.134 ns), against release 2.0.1's
above; a top level that takes release 2.1 balances to those.

10. Release 2.1
===============

Release 2.1 is release 2.0.1 with a ``clk_smp`` tree designed for the
outline (``floorplan.rst`` section 16): the same RTL, function, outline,
macros and pins, and a netlist that differs only in its clock trees and
the tree builder's copies of clock gates, each with the test enable. Its
views are built by ``make views RELEASE=2.1`` into
``build/gfc-2k-clock/2k/views/handoff/``, with the files and checks of
section 1. ``make check-views RELEASE=2.1`` passed on them, with both
plain SDC files within 1 ps of the project's constraints, and ``make
check-abstract-pins-2k`` found the abstract's 318 pin shapes and size
equal to release 2.0.1's (``checks/abstract_pins_2k.txt``). The outline,
pins, supplies, constraints' commands, scan chains and register map are
those of section 9.

What differs from release 2.0.1 for the top level is listed below.

======================  =========================================================
View or item            Release 2.1 against release 2.0.1
======================  =========================================================
Pins, outline, macros   identical (``make check-abstract-pins-2k``)
``clk_smp`` input       0.0127 pF at ss_100C_1v60 against 0.0700 pF: a
                        ``clkbuf_16`` stands right behind the pin, in a
                        one-row island in the pin channel
``clk_smp`` arcs        0.39 to 0.41 ns earlier at ss_100C_1v60 (below)
``clk_reg`` arcs        0.24 to 0.26 ns later at ss_100C_1v60; its tree has
                        23 cells against 18
``clk_reg`` input       0.0717 pF at ss_100C_1v60 against 0.0760 pF
Supplies                ``vccd1`` and ``vssd1`` as before; the workload
                        draws 47.89 mW (sign-off R30) against 48.70 mW, and
                        the block's own drop is 3.92 mV (0.218%)
Constraints (SDC)       same commands; the port delays are written from
                        release 2.1's arrivals (below)
Scan chains             eight chains with the same flip-flops; the copied
                        clock gates take the test enable as the originals
                        do. Test patterns must be generated again for the
                        new netlist
======================  =========================================================

The ``clk_smp`` arcs, as defined in section 9, in ns for a rising clock
with an ideal edge at the pin, at the smallest input transition of the
views' tables, with the mean over all registers from the same netlist,
parasitics and constraints (``make clock-parts PARTS_CORNER=<corner>
IDEAL_PIN=1``). They were read from the hand-off views of the released
layout, that of run R30 (final DEF 511312db6382), and of release 2.0.1
(R25):

=============  ========  ========  ======  ========  ========  ======
Corner         2.1       2.1       2.1     2.0.1     2.0.1     2.0.1
               earliest  latest    mean    earliest  latest    mean
=============  ========  ========  ======  ========  ========  ======
ss_100C_1v60   3.017     3.234     3.088   3.403     3.648     3.492
tt_025C_1v80   1.656     1.781     1.703   1.858     2.023     1.922
ff_n40C_1v95   1.098     1.184     1.134   1.218     1.346     1.272
=============  ========  ========  ======  ========  ========  ======

At ss_100C_1v60 the arcs grow with the input transition, by 0.10 ns at
its fifth table point, as in release 2.0.1. The top level must balance
its ``clk_smp`` to these arcs, not to release 2.0.1's.

The ``clk_reg`` arcs at the same transition, in ns:

=============  ========  ========  ========  ========
Corner         2.1       2.1       2.0.1     2.0.1
               earliest  latest    earliest  latest
=============  ========  ========  ========  ========
ss_100C_1v60   1.706     1.734     1.470     1.479
tt_025C_1v80   0.939     0.953     0.802     0.817
ff_n40C_1v95   0.624     0.640     0.528     0.546
=============  ========  ========  ========  ========

The hand-off SDC counts its port delays from arrivals that include the
specification's ``buf_2`` on the clock ports. Its header lists, for the
reference register nearest each clock's mean, early, late and mean in ns:

========  =============  ======  ======  ======  ==============
Clock     Corner         Early   Late    Mean    2.0.1 mean
========  =============  ======  ======  ======  ==============
clk_smp   ss_100C_1v60   3.059   3.381   3.220   4.106
clk_smp   ff_n40C_1v95   1.122   1.241   1.182   1.472
clk_reg   ss_100C_1v60   2.222   2.456   2.339   2.137
clk_reg   ff_n40C_1v95   0.796   0.880   0.838   0.758
========  =============  ======  ======  ======  ==============

The register port's hold from ``reg_wdata`` is the layout's worst at
sign-off, +0.045 ns at ff_n40C_1v95, with the port delays of the
specification counted from these arrivals; the top level times it with
release 2.1's views and SDC.

Release 2.1 is signed off: run R30 passed every check of the command on
the released layout, power and IR drop included, with sign-off's own
``clk_smp`` skew figure at 0.200 ns. Global routing leaves 4 gcell edges
one track over their reserve (``floorplan.rst`` section 16.6), which
changes no view.

11. Release 2.1.1
=================

Release 2.1.1 is release 2.1 with three repairs (``floorplan.rst``
section 16.7): the PN945 generator of GB 20600-2006 (``plan.rst`` section
6.1), a register port that acknowledges nothing while ``rst_smp_n`` is
low (``interface.rst`` section 5), and SRAM address and mask pins within
0.5 ns. It has release 2.1's outline, macros, pins, register map and
constraints' commands, and a new placement and tree. Its views are built
by ``make views RELEASE=2.1`` into ``build/gfc-2k-clock/2k/views/handoff/``,
with the files and checks of section 1. ``make check-views RELEASE=2.1``
passed on them, with both plain SDC files within 1 ps of the project's
constraints, and ``make check-abstract-pins-2k`` found the abstract's 318
pin shapes and size equal to release 2.0.1's.

What differs from release 2.1 for the top level is listed below.

======================  =========================================================
View or item            Release 2.1.1 against release 2.1
======================  =========================================================
Function                PN945 headers correlate with GB 20600-2006's PN511;
                        ``reg_ack`` stays low while ``rst_smp_n`` is low, and
                        a transfer that the reset cuts is carried out once
                        after the release
Pins, outline, macros   identical (``make check-abstract-pins-2k``)
``clk_smp`` input       0.0127 pF at ss_100C_1v60, as before
``clk_smp`` arcs        0.08 to 0.11 ns later at ss_100C_1v60 (below)
``clk_reg`` arcs        0.51 to 0.53 ns earlier at ss_100C_1v60
``clk_reg`` input       0.0737 pF at ss_100C_1v60 against 0.0717 pF
``rst_smp_n``           also resets the register port's transfer control on
                        ``clk_reg`` through a synchronizer there; it keeps its
                        ``set_max_delay`` bound of 10 ns
Supplies                ``vccd1`` and ``vssd1`` as before; the workload draws
                        47.93 mW (sign-off R34), and the block's own drop is
                        3.88 mV (0.216%)
Constraints (SDC)       same commands; the port delays are written from
                        release 2.1.1's arrivals (below)
Scan chains             eight chains; the ``clk_reg`` chain has the two
                        flip-flops of the new synchronizer more. Test
                        patterns must be generated again for the new netlist
======================  =========================================================

The ``clk_smp`` arcs, as defined in section 9, in ns for a rising clock
with an ideal edge at the pin, at the smallest input transition of the
views' tables, with the mean over all registers (``make clock-parts
PARTS_CORNER=<corner> IDEAL_PIN=1``), read from the views of the layout
of run R34 (final DEF 60c6fb5bf946):

=============  ========  ========  ======  ========  ========  ======
Corner         2.1.1     2.1.1     2.1.1   2.1       2.1       2.1
               earliest  latest    mean    earliest  latest    mean
=============  ========  ========  ======  ========  ========  ======
ss_100C_1v60   3.102     3.346     3.195   3.017     3.234     3.088
tt_025C_1v80   1.699     1.846     1.762   1.656     1.781     1.703
ff_n40C_1v95   1.123     1.230     1.172   1.098     1.184     1.134
=============  ========  ========  ======  ========  ========  ======

The ``clk_reg`` arcs at the same transition, in ns:

=============  ========  ========  ========  ========
Corner         2.1.1     2.1.1     2.1       2.1
               earliest  latest    earliest  latest
=============  ========  ========  ========  ========
ss_100C_1v60   1.193     1.207     1.706     1.734
tt_025C_1v80   0.663     0.671     0.939     0.953
ff_n40C_1v95   0.439     0.445     0.624     0.640
=============  ========  ========  ========  ========

The hand-off SDC's header lists, for the reference register nearest each
clock's mean, early, late and mean arrival in ns, with the
specification's ``buf_2`` on the clock ports:

========  =============  ======  ======  ======  ==============
Clock     Corner         Early   Late    Mean    2.1 mean
========  =============  ======  ======  ======  ==============
clk_smp   ss_100C_1v60   3.161   3.494   3.327   3.220
clk_smp   ff_n40C_1v95   1.159   1.281   1.220   1.182
clk_reg   ss_100C_1v60   1.753   1.937   1.845   2.339
clk_reg   ff_n40C_1v95   0.620   0.686   0.653   0.838
========  =============  ======  ======  ======  ==============

The register port's hold from ``reg_wdata`` is again the layout's worst
at sign-off, +0.050 ns at ff_n40C_1v95. The session that writes the
timing views has no port drivers, so it reads the scan input path from
``scan_in[1]`` to the transmit history's read-data register 0.036 ns
short of hold at ff_n40C_1v95; with the specification's ``buf_2`` sign-off
reads it +0.110 ns. A top level that drives the scan inputs faster than a
``buf_2`` must time that path with these views.

Release 2.1.1 is signed off: run R34 passed every check of the command on
the released layout. Sign-off holds the SRAM address and mask pins to the
design's 1.5 ns, since its timer takes no limit on a pin, and ``make
check-macro-slew`` holds them to 0.5 ns (0.325 ns at most, at ss). Global
routing leaves 12 gcell edges one track over their reserve, which changes
no view.
