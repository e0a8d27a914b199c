.. ===========================================================================
.. r18_release.rst : release run of release 1.3
.. ===========================================================================

===========================
R18: release of release 1.3
===========================

1. Runs
=======

R18 is the release run of release 1.3: a clean checkout of commit c0d414a,
with an empty build folder beside the lock, ran ``make signoff
SIGNOFF_FLAGS=--release``. The target rebuilds both release 1.2 layouts,
holds their DEFs to R16's (``make check-release-1.2``), signs them off,
applies the ECO stage to both, signs off both 1.3 layouts and runs every
project check on them.

A first checkout of c0d414a started the same command at 12:58 UTC on
2026-12-22. It had built both 1.2 layouts and started their sign-off when
the machine was shut down, and it gave no verdict. Its build folder was lost
with the machine.

The second, R18 proper, started from a new clean checkout at 13:59 UTC and
ran to the end with exit status 0 in 57 minutes of wall time (7.8 GB at
most in one process), the two revisions' sign-offs running side by side
with seven jobs each:

.. code-block:: text

   SIGNOFF PASS gfc_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gfc_narrow_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gfc_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gfc_narrow_metal: 31 passed; not applicable: rebuilt, levels, faults
   signoff: the sign-off command has run on release 1.2 and 1.3 of both revisions, and the project's own checks on release 1.3

The 1.3 configurations count one check more than in R17, since
``--release`` also runs the ``record`` check, which found R17's rows in
``runs/signoff.csv`` (18 of 18 items).

The final DEFs are byte-identical to R16's for release 1.2 and to R17's for
release 1.3 (SHA-256):

=========================  ================  ================
Layout                     Full              Narrowed
=========================  ================  ================
Release 1.2 (R16, R18)     1fa3a51f0ad6...   192d7a94a6b9...
Release 1.3 (R17, R18)     87075d8e74d0...   972bc90ff13a...
=========================  ================  ================

2. Sign-off of release 1.3
==========================

The sign-off's figures of both 1.3 revisions (full / narrowed) equal
R17's; those of release 1.2 are R16's.

=================================  ===================  ===================
Figure                             1.3 (R18)            1.2 (R16)
=================================  ===================  ===================
Setup, func, ss_100C_1v60 (ns)     +0.355 / +0.418      +0.355 / +0.418
Hold, func, ff_n40C_1v95 (ns)      +0.131 / +0.123      +0.131 / +0.124
Setup, shift, ss_100C_1v60 (ns)    +1.623 / +1.670      +1.625 / +1.671
Power at the workload (mW)         60.48 / 61.04        60.48 / 61.04
Static IR drop, vssd1 (%)          0.229 / 0.232        0.229 / 0.232
Clock skew, sign-off (ns)          0.171 / 0.219        0.171 / 0.219
Clock slew at tt (ps)              93.8 / 87.6          93.8 / 87.6
Port-register skew, clk_smp (ns)   0.056 / 0.096        0.055 / 0.096
cells_added, removed, resized,     0, 0, 0, 0 in both   -
moved
Nets routed again (sign-off)       22 / 28              -
Wire length (mm)                   1,829.2 / 1,742.7    1,827.1 / 1,741.0
Router and DRC violations          0 / 0                0 / 0
Coverage, lines and branches (%)   100, 97.035          100, 97.0
Mutants, all and control           30 of 30, 20 of 20   30 of 30, 20 of 20
=================================  ===================  ===================

Excerpt of the full outline's 1.3 sign-off (``gfc_metal``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 172 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  slack        45 of 45 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  lvs          11 of 11 items passed, 1044 s
   PASS  drc          3 of 3 items passed, 1618 s
   PASS  power        4 of 4 items passed, 1380 s
   PASS  record       18 of 18 items passed, 0 s

3. Project checks on release 1.3
================================

Every project check of the target passed on both 1.3 revisions, and each
check's failing input was seen to fail in the same run:

.. code-block:: text

   check-release-1.2   build/gfc/full/final/gfc.def: OK, build/gfc/narrow/final/gfc.def: OK
                       (fails on a changed DEF, as it must)
   power-table         Sign-off power_mw 60.48; this table 60.48 / 61.04; 61.04
   eq-place (full)     Verdict: EQUIVALENT (exit 0) ... scan_en held at 0
   eq-place (narrow)   Verdict: EQUIVALENT (exit 0) ... scan_en held at 0
   check-scan          SCAN-SHIFT PASS: 8 chains, 24048 bits checked, no mismatch and no X (both)
                       clk_smp chains 921 921 920 920 920 921 920, clk_reg 51
                       (fails on a netlist with a broken chain, as it must)
   check-reset-x       RESET-X PASS: 1093 cycles, no unknown control output (both; fails without reset)
   check-floorplan     every check passed on both 1.3 DEFs, spares in use on chains: spare_g00_sdfxtp_1_0
   check-pins          west 28, east 28 and south 22 pins identical, north 45 moved 57.12 um in order
   check-eco-bench-fails  every RES_MUTE test failed on rtl/, and res_mute_off passed
   check-views         every view PASS in both; plain SDC within 1 ps of the project's timing
   check-abstract-pins 372 / 357 pin shapes and the size equal release 1.0's
   check-mask-layers   mcon, met1, via, met2, via2, met3, via3, met4 differ in both; no base layer
                       (fails on a missing, empty, truncated and spliced GDS, as it must)
   clock-tree-report   clk_smp registers: skew 0.216 / 0.223 ns, mean insertion 3.009 / 3.488 ns

The layers with the polygons and area of their difference are listed in
``doc/integration.rst`` section 8. The view check compares the hand-off SDC
with the project's constraints in one timer session each (functional SDC:
worst setup 0.196 / 0.264 ns, hold 0.135 / 0.137 ns), and its figures are
not the sign-off's, as in earlier releases.

4. Not run or open
==================

- Releases 1.0 and 1.1 were not rebuilt; their lock check fails at their
  commits, as listed for release 1.2 (``runs/r14_release.rst``).
- The narrowed revision's two gcell edges over the adjusted capacity of
  release 1.2 (``signoff/pending``) are unchanged, since release 1.3 is
  not routed globally again.
- With ``RES_MUTE`` at 1, recovery by a mute clear alone is not played by
  any bench run (``doc/design_review.rst`` section 5, M-2).
