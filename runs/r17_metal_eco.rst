.. ===========================================================================
.. r17_metal_eco.rst : metal-only RES_MUTE change on release 1.2
.. ===========================================================================

R17: metal-only ECO
===================

Release 1.3 adds ``CTRL.RES_MUTE`` to the routed release 1.2 layouts of both
revisions from spare cells (``doc/floorplan.rst`` section 14). The runs
below were made on one machine from the working tree at the commits named,
with release 1.2 rebuilt by make and its DEFs equal to those of R16
(``make check-release-1.2``).

First versions
--------------

The stage was tried on the full outline before it was committed, each time
from the release 1.2 final database:

==========  ===================================  ======================================================
Trial       Read path of bit 7                   Result
==========  ===================================  ======================================================
E1          mux on read data bit 7               connected, not routed; the netlist is EQUIVALENT to the
                                                 1.3 RTL (equivalence checker, scan_en held at 0)
E2          the same, routed                     9 s; 16 nets routed again, 0 DRC, 0 antenna;
                                                 ``read_hold[7]`` setup +0.09 ns at global-route estimates
E3          hold term of ``read_hold[7]``'s      19 nets routed again, 0 DRC, 0 antenna; ``read_hold[7]``
            D driver                             setup +1.65 ns (full) and +2.34 ns (narrowed); both
                                                 netlists EQUIVALENT to the 1.3 RTL
==========  ===================================  ======================================================

In E2 the mux sat in group 00, 180 um from the read multiplexer's last
gate, whose ``nand3_1`` then drove 37 fF with a 0.90 ns slew:

.. code-block:: text

   0.037    0.901    0.864   11.499 v _29483_/Y (sky130_fd_sc_hd__nand3_1)
   0.042    0.260    1.155   12.654 v spare_g00_mux2_2_0/X (sky130_fd_sc_hd__mux2_2)
   0.005    0.092    0.549   13.203 v _29484_/X (sky130_fd_sc_hd__a22o_1)
                                      0.093   slack (MET)

No group lies nearer that gate (the nearest is 127 um from the centre of
its pins), so the read bit was left alone and the change moved onto the
hold term, whose inputs (``perform``, the held bit and the address decode)
arrive early. E3 became the stage.

Stage in the build
------------------

``make final RELEASE=1.3`` ran the stage and the final stage on both
revisions, 74 s for the full outline. Group 00 scored best in both (full
2,733 um, narrowed 2,001 um, next best 3,374 and 3,009 um), so the two 1.3
netlists use the same seven instances:

.. code-block:: text

   eco: points ctrl_clock clknet_0__00182_, reset_n net2350, scan_enable net2098, ctrl_select_n _00418_,
       perform net689, hold u_bridge.read_hold\[7\], mute_event_n _02941_, alarm_n _02992_
   eco: spare group 00, score 2733 um (own best); best three 00:2733 26:3374 29:3741
   eco: spare group 00, score 2001 um (full outline's group); best three 00:2001 19:3009 26:3316

Only the ``perform`` net differs by name (``net689``, a repair buffer's
output, in the full outline and ``_00328_`` in the narrowed one).

A later call of ``make check-floorplan RELEASE=1.3`` with ``PNR_THREADS=2``
on its command line changed the stage key, since the thread count is part
of the command, and ran the stage and the final stage again with two
threads while a recording sign-off was reading the full outline's final
files. That sign-off was stopped and its results discarded, the layout was
built again with the default eight threads, and the sign-off was started
anew. The thread count is now never set on the command line of a build.

Sign-off
--------

The first sign-off of the narrowed revision (``--only
logic,timing,layout,decks`` with ``--record``, on the stage with all
seven cells from group 00) failed the electrical check, and passed
everything else:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst _30481_/Y 1.592 ns (at most 1.5), spare_g00_inv_2_0/A 1.592 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst _30481_/Y 51.29 fF (at most 47.62)

``_30481_`` (``o21ai_1``) drives the inverted oscillation trip, which the
change takes over. In release 1.2 it drove two gates next to it; the trip
inverter of group 00 lies 186 um away in the narrowed outline (92 um in
the full one). The review had named this net as the one with least margin.
The stage now keeps each of the two inverters in the chosen group only
within 150 um of its driver and otherwise takes the nearest spare inverter
of its size: ``spare_g26_inv_2_0`` at 127 um and ``spare_g26_inv_4_0`` at
134 um in the narrowed outline, ``spare_g25_inv_4_0`` at 108 um for the
alarm in the full one. The rows that this run wrote to
``runs/signoff.csv`` were dropped.

The first whole runs then stopped at the design check, ``bench/runs: 19
runs (at most 12)``, since the bench listed its seven new tests as runs of
their own after the twelve locked ones. Each new test now joins one of the
twelve runs (``eco/design.json``), which run as before and then run it.

With both changes, whole runs of both configurations with ``--record``,
side by side with 7 jobs each at commit 5235d40 with the layouts of
688a757, passed (58 minutes):

.. code-block:: text

   SIGNOFF PASS gfc_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS gfc_narrow_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   frozen: base_layers 0 changes, ports 0, pins 0, pin_order 0, outline 0, clock_tree 0
           (frozen.except allows 1 change); cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0
   coverage: lines 100 %, 872 of 872; branches 97.035 %, 360 of 371
   mutants: all 30 of 30 caught, control 20 of 20

The figures against release 1.2 are listed below (full / narrowed).

================================  ===================  ===================
Figure                            1.2 (R16)            1.3 (R17)
================================  ===================  ===================
Setup, ss_100C_1v60 (ns)          +0.355 / +0.418      +0.355 / +0.418
Hold, ff_n40C_1v95 (ns)           +0.131 / +0.124      +0.131 / +0.123
Shift setup, ss_100C_1v60 (ns)    +1.625 / +1.671      +1.623 / +1.670
Power at the workload (mW)        60.48 / 61.04        60.48 / 61.04
Static IR drop                    0.23% / 0.23%        0.23% / 0.23%
Clock skew, sign-off (ns)         0.171 / 0.219        0.171 / 0.219
Port-register skew (ns)           0.056 / 0.096        0.056 / 0.096
Nets routed again (sign-off)      -                    22 / 28
================================  ===================  ===================

The project's checks were run on these layouts ahead of the release run:
scan shift through all 8 chains of the full outline (``SCAN-SHIFT PASS: 8
chains, 24048 bits checked, no mismatch and no X``), the four-state reset
check of the full netlist (``RESET-X PASS: 1093 cycles``, and it fails
without a reset), ``check-pins``, the equivalence of the narrowed netlist
with the 1.3 RTL (``EQUIVALENT``), the full outline's views with
``check-views``, the pictures, and the mask list of both revisions on the
layouts before the inverter rule (mcon, met1 to met4 and via to via3).
