.. ===========================================================================
.. r05_narrow.rst : narrowed revision from the frozen netlist
.. ===========================================================================

R05: narrowed revision
======================

The narrowed revision was built from the full outline's final database of
R04 (frozen netlist), with the flow of commit f669ff9: the fill, taps, wires
and grid were removed, 21 rows (57.12 um) were cut off the north edge, the
45 north pins moved down in their order, and every other pin and all macros
stayed in place. The 486 clock-tree buffers, the 2,071 repair and hold
buffers and 58 cells that drove nothing (antenna diodes and load gates) were
taken out, and the layout was placed, given a new clock tree, repaired and
routed with the logic kept: ``set_opt_config -keep_logic 1`` and repair
without pin swaps, gate cloning, remapping or buffer removal.

An earlier trial let the placer's own repair run and removed 410 inverters
and 4 port buffers, after which sign-off's port-buffer check failed on
``reg_wdata[14]``. The placer's repair was then switched off
(``-keep_resize_below_overflow 0``).

The stages are listed below, at ss_100C_1v60 for setup and ff_n40C_1v95 for
hold.

=================  ========  ===============================================
Stage              Cells     Figures
=================  ========  ===============================================
frozen start       38,106    full outline, R04
narrow floorplan   35,491    buffers out, 47.6% utilization
place              35,809    50.0%, setup -4.62 ns before the clock tree
final              37,295    51.6%, setup +0.352 ns, hold +0.143 ns, 0 DRC,
                             0 antenna
=================  ========  ===============================================

Against the frozen netlist, repair added 620 clock-tree buffers, 969 slew,
load and setup buffers, 78 hold buffers and 89 antenna diodes, and resized
3,872 cells. The 31,287 logic cells are unchanged, and the final netlist is
proved equal to the RTL (``make eq-place``). ``make check-pins`` compares the
two final DEFs::

    west 28, east 28 and south 22 pins identical, north 45 moved 57.12 um in order

Global routing left 455 gcell edges over the adjusted capacity at the west
end of the middle channel (8 on the full outline), which detailed routing
cleared.

The whole sign-off run of the narrowed revision,
``signoff run signoff/gfc_narrow.toml --record``, passed every check and
wrote its row to ``runs/signoff.csv``::

    PASS  frozen, goals (die 2,488.14 x 1,082.56 um), slack, drc, lvs, ir, ...
    SIGNOFF PASS gfc_narrow: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: setup_slack_ns=0.443 hold_slack_ns=0.131 setup_slack_shift_ss_100C_1v60_ns=1.457
             placed_cells=37295 power_mw=81.36 ir_drop_pct=0.310 port_skew_ns=0.110
             cells_added=1271 cells_removed=2126 cells_resized=3938 drc_violations=0

Sign-off counts added and removed cells by name, and new cells reuse names
of removed ones, so its counts differ from the flow's above.

