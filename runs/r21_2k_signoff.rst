.. ===========================================================================
.. r21_2k_signoff.rst : whole sign-off run of release 2.0
.. ===========================================================================

======================================
R21: whole sign-off run of release 2.0
======================================

1. Run
======

R21 is a whole run of ``signoff run signoff/gfc_2k.toml --record -j 14``
on the release 2.0 layout of commit e9642be (netlist 2c65778a9f8a, final
DEF cc430a2c32e5, the clock balancing of R19c), built by ``make final
RELEASE=2.0``. It took about 27 minutes and recorded its figures in
``runs/signoff.csv``. Its verdict:

.. code-block:: text

   OPEN  power        0 of 1 items passed, 823 s
           error run: power.macro_mw: sky130_sram_1kbyte_1rw1r_8x1024_8 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed, 823 s
   SIGNOFF OPEN gfc_2k (not signed off): 26 passed; open: power, ir, goals; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, among them drc, lvs, antenna, routing, slack,
clocks, electrical, rtl and equiv, bench, gatesim, coverage (100% lines,
97.14% branches) and mutants (30 of 30, 20 of 20).

2. Open checks
==============

``gfc_2k.toml`` includes the locked ``gfc.limits.toml``, which assumes
4 mW for ``sky130_sram_1kbyte_1rw1r_8x1024_8``, the 1 KB capture macro of
release 1.x. Release 2.0 has none, and the command refuses an assumption
for a macro that the layout lacks, so it runs neither power nor IR drop,
and the power goal has no figure. The project cannot change the locked
file or the command. The rows ``gfc_2k:power``, ``gfc_2k:ir`` and
``gfc_2k:goals:power_mw`` in ``signoff/pending`` hold them open as
``tool:`` rows, and ``make power-check RELEASE=2.0
POWER_RUN=build/signoff/gfc_2k`` stands in, with R21's activity and
typical parasitics (method and calibration in R20):

.. code-block:: text

   PASS  power            48.47 mW  (at most 52.00 mW)
   PASS  IR drop vccd1    3.91 mV, 0.217 %  FILLER_104_1411 (654.5800, 753.4400)  (at most 3.0 %)
   PASS  IR drop vssd1    3.95 mV, 0.219 %  FILLER_57_1723 (798.1000, 625.6000)  (at most 3.0 %)

The power by unit and class is in ``runs/power/r21_2k.rst``; against
release 1.2 (``runs/power/r16_full.rst``) the cells draw the same
32.47 mW against 32.48 mW, and the 12 mW less comes from the four
assumed macros fewer.

3. Figures
==========

The figures of R21 are listed below.

=====================================  ==================
Figure                                 R21
=====================================  ==================
Setup, func, ss_100C_1v60              +1.170 ns
Hold, func, ff_n40C_1v95               +0.125 ns
Setup, shift, ss_100C_1v60             +1.731 ns
Clock skew, sign-off                   0.306 ns
Port-register skew                     0.142 ns
Clock slew at tt                       95.7 ps
Wire length                            1,706.1 mm
Die area, ratio                        1,827,065 um2, 2.268
Placed cells, cell area                35,964, 429,651 um2
=====================================  ==================

The sign-off's ``core_area_um2`` (859,800 um2) counts the rows alone,
which release 2.0 removes below the macro halos (review B-1), so it is
the logic band and not the core of ``floorplan.rst`` section 15.1.

The project's own checks on the same layout passed: equivalence of the
final netlist to the 2.0 RTL (EQUIVALENT, scan_en held at 0), scan shift
through all eight chains and its broken-chain case, four-state reset on
the final netlist, ``check-floorplan`` (read registers within 42.3 um),
``check-pins-2k`` and its swapped pair, the hand-off views and their
damaged copies, and the clock-tree report (register skew 0.285 ns, which
misses the release's 0.25 ns and stands in ``signoff/pending``).
