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
