.. ===========================================================================
.. r26_release.rst : release run of release 2.0.1
.. ===========================================================================

==================================
R26: release run of release 2.0.1
==================================

1. Run
======

R26 is the release run of release 2.0.1: a clean checkout of commit
c7793fb, with an empty build folder beside the lock, ran ``make signoff
SIGNOFF_FLAGS=--release``, from 00:27 to 02:08 UTC on 2026-12-23 (6,034 s
of wall time). It ended with exit status 0. No other run shared the
machine.

2. Releases 1.2 and 1.3
=======================

Both 1.2 layouts were rebuilt with R16's DEFs (``make check-release-1.2``)
and both 1.3 layouts with R18's (``make check-release-1.3``), with the
changed ``settings.tcl`` and ``global_route.tcl`` of release 2.0.1. The
four configurations passed under the release bars, the record check
included, with the limits of the corrected lock:

.. code-block:: text

   SIGNOFF PASS gfc_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gfc_narrow_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gfc_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gfc_narrow_metal: 31 passed; not applicable: rebuilt, levels, faults

Their figures equal R18's (and R22's) to the digits given below, so the
1 KB capture macros' assumption, now in the level files, adds up as
before.

==================  =========  ===========  ==========  =======  ==========
Configuration       Power      Setup (ns)   Hold (ns)   IR drop  Clock skew
                    (mW)                                          (ns)
==================  =========  ===========  ==========  =======  ==========
gfc_lp              60.48      +0.355       +0.131      0.229%   0.171
gfc_narrow_lp       61.04      +0.418       +0.124      0.232%   0.219
gfc_metal           60.48      +0.355       +0.131      0.229%   0.171
gfc_narrow_metal    61.04      +0.418       +0.123      0.232%   0.219
==================  =========  ===========  ==========  =======  ==========

Every project check on release 1.3 passed as in R18.

3. Release 2.0.1
================

The 2.0 layout was rebuilt with R25's final DEF (132df349e923); the
antenna stage again routed the tie net into capture SRAM 0's ``clk1``
anew. The command passed every check, record included:

.. code-block:: text

   PASS  power        4 of 4 items passed, 720 s
   PASS  ir           2 of 2 items passed, 764 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gfc_2k: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project check on the final 2.0 layout passed:

.. code-block:: text

   PASS  power            48.68 mW  (at most 52.00 mW)
   PASS  IR drop vccd1    3.94 mV, 0.219 %  FILLER_104_1411 (654.5800, 753.4400)  (at most 3.0 %)
   PASS  IR drop vssd1    3.99 mV, 0.222 %  FILLER_57_1721 (798.1000, 625.6000)  (at most 3.0 %)
   Verdict: EQUIVALENT (exit 0)
   SCAN-SHIFT PASS: 8 chains, 24216 bits checked, no mismatch and no X
   RESET-X PASS: 1093 cycles, no unknown control output
   CAPTURE-2K PASS: 45486 edges checked
   PASS  outline        die 2035.50 x 897.60 um, 1827065 um2 (at most 1900000), ratio 2.268 (2.0 to 2.4)
   PASS  timing     gfc_func.sdc: worst setup 1.0104 ns at ss_100C_1v60 and hold 0.1482 ns at ff_n40C_1v95, ...

The pin order against release 1.3 (``check-pins-2k``), the register file
against the 1.3 patch, the locked bench (eleven runs, ``registers``
failing as listed), the hand-off views and the clock-tree report passed
too, and each check's failing case failed as it must, the antenna stage's
check (``check-antenna-fails``) among them.

4. Not run
==========

Releases 1.0 and 1.1 were not rebuilt. The power table of the 2.0 run
(``runs/power/r25_2k.rst``) was made from R25, with the configuration's
assumptions (commit 51895f0, after the release commit).
