.. ===========================================================================
.. r01_first_placement.rst : first placement of the full-size netlist
.. ===========================================================================

R01: first placement, 0.5 ns design-wide transition limit
==========================================================

The first full-size netlist (LANES = 4, 35,287 cells, 6,423 flip-flops,
SHA-256 beginning ff5035b8619a) was laid out through timing-driven global
placement in both outlines, with the flow at commit 18747ca.

The placement report read::

    outline          full       narrow
    placed_cells     55148      53049
    utilization_pct  52.2       59.3
    overflow         0.0994     0.100
    wns_ns           -1.598     -0.317

Placement added 11 to 12 points of utilization over the floorplan's 40.8%
and 47.6%, and 18,282 of the placed cells were buffers named ``rebuffer``.
The constraints held every net to ``set_max_transition 0.5``, the SRAM
library's default, to cover the SRAM address and mask pins, whose own
0.04 ns limit no cell meets. At global placement 1,446 pins exceeded it, and
repair buffered them. A placement without the line added under 2 points.

Fix: the design-wide limit became the cells' own 1.5 ns (commit f229c6e),
and the layout flow keeps the SRAM pins at 0.5 ns through a run-time copy of
the SRAM Liberty. Run R02 follows.
