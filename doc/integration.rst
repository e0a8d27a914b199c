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
``make`` builds every view from the repository and the installed kit. The
views of each revision are listed below.

===================  ==================================================  =====================
View                 File in ``build/gfc/<outline>/views/handoff/``      Make target
===================  ==================================================  =====================
GDS                  ``gfc.gds``                                         ``make views``
Netlist              ``gfc.v``                                           ``make views``
Parasitics           ``gfc_<corner>.spef``                               ``make views``
Abstract             ``gfc.lef``                                         ``make views``
Timing views         ``gfc_<corner>.lib``                                ``make views``
Constraints          ``gfc_func.sdc``, ``gfc_shift.sdc``                 ``make views``
Pin definitions      ``gfc.lef`` and the final DEF's pins                ``make final``
===================  ==================================================  =====================

``<outline>`` is ``full`` or ``narrow`` and ``<corner>`` is one of
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. ``make views`` reads the final
stage of the outline, and ``make check-views`` holds the LEF to the DEF's die
and pin layers and every Liberty view to the LEF's ports. Each timing view is
written in a tool session of its own, with only its corner loaded, so that
the fast view never carries the slow corner's delays. The views are written
from the functional constraints without their input drivers, and they carry
the block's own 5% OCV and the 10% derate of the SRAMs' typical view, so a
top level that applies its own OCV to the block's arcs counts it twice.

The constraint copies ``source /opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
the helper of the installed sign-off command, which the top level needs too
or replaces by the clock arrival that it computes.

2. Pins
=======

The sample input lies on the west edge and the sample output on the east
edge, both south of the strip that the narrowed revision removes. The
register port, the interrupt and the mute status lie on the north edge, and
the clocks, resets and scan pins on the south edge. All signal pins are on
met2 (north and south edges) or met3 (west and east edges).

``make check-pins`` compares the two revisions' DEF files and passes only
when every west, east and south pin has the same layer, shape and position
in both, and the north pins keep their order. The north pins of the narrowed
revision move down with the edge by the height of the strip.

3. Clocks and resets
====================

``clk_smp`` (90.72 MHz) and ``clk_reg`` (50 MHz) are asynchronous to each
other. The block has its own reset synchronizers, so both resets may be
asserted and released at any time relative to their clocks. In
``test_mode`` the synchronizers are bypassed and the resets act directly.
Port budgets count from the mean clock arrival at the block's port
registers, so the top level balances its clock to that arrival, which the
timing views carry as the clock pin's latency. The inputs' hold arcs assume
a driver at least as slow as ``sky130_fd_sc_hd__buf_2``: without it, the
fast view's worst hold at the west pins is -0.009 ns on the narrowed
revision and +0.005 ns on the full one (``smp_in_q[10]``).

4. Power
========

The block's supplies are ``VPWR`` and ``VGND``, on horizontal met5 straps
over the whole core, to be fed at their west and east ends by the top-level
ring. The SRAMs are powered from the same nets through their own met4
rings. The static drop inside the block is within 3% of 1.8 V per rail with
each SRAM at 4 mW. The top level's drop adds to the block's, so the chip's
budget must leave room for both.

5. Timing notes
===============

The SRAM macros have typical Liberty only. Their timing carries a 10%
derate at every corner, and every figure that rests on it is an estimate.
Crossings between the two clocks inside the block are bounded by
``set_max_delay -ignore_clock_latency`` and need no exception at the top
level. The register port's inputs and outputs have 10 ns of the 20 ns
period outside the block.
