.. ===========================================================================
.. r22_release.rst : release run of release 2.0
.. ===========================================================================

================================
R22: release run of release 2.0
================================

1. Run
======

R22 is the release run of release 2.0: a clean checkout of commit 69d41c3,
with an empty build folder beside the lock, ran ``make signoff
SIGNOFF_FLAGS=--release``, starting at 20:28 UTC on 2026-12-22. The target
rebuilds both release 1.2 layouts and holds their DEFs to R16's, signs them
off, applies the ECO of release 1.3 to both and signs them off, runs every
project check on release 1.3 and holds its DEFs to R18's, and then builds
release 2.0, signs it off and runs every project check on it. A CI run
(``.ci/run`` in another clean checkout, with an empty HOME) went at the
same time at a lower priority and passed in 1,832 s, which both runs
lengthened.

2. Releases 1.2 and 1.3
=======================

Both 1.2 layouts were rebuilt with R16's DEFs (``make check-release-1.2``)
and both 1.3 layouts with R18's (``make check-release-1.3``), and the four
configurations passed under the release bars:

.. code-block:: text

   SIGNOFF PASS gfc_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gfc_narrow_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gfc_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gfc_narrow_metal: 31 passed; not applicable: rebuilt, levels, faults

Every project check on release 1.3 passed as in R18, among them
equivalence of both 1.3 netlists (EQUIVALENT) and scan shift through all
eight chains.

3. Release 2.0
==============

The 2.0 layout was rebuilt with the DEF of R21 (cc430a2c32e5). Under the
release bars the command counts the open rows as failures:

.. code-block:: text

   ERROR power        0 of 1 items passed, 784 s
   ERROR ir           0 of 1 items passed, 784 s
   ERROR goals        7 of 8 items passed, 0 s
   SIGNOFF FAIL gfc_2k (not signed off): 27 passed; failed: power, ir, goals; not applicable: frozen, rebuilt, levels, faults

The ``record`` check found R21's rows and passed. The three failures are
the ``tool:`` rows of ``signoff/pending``: the locked ``gfc.limits.toml``
assumes a power for the 1 KB capture SRAM, which release 2.0 lacks, and
the command stops power and IR drop on it. Every project check on the
final 2.0 layout passed, and ``make signoff`` then ended with exit status
2 on the gfc_2k verdict, after 5,907 s of wall time:

.. code-block:: text

   PASS  power            48.47 mW  (at most 52.00 mW)
   PASS  IR drop vccd1    3.91 mV, 0.217 %  FILLER_104_1411 (654.5800, 753.4400)  (at most 3.0 %)
   PASS  IR drop vssd1    3.95 mV, 0.219 %  FILLER_57_1723 (798.1000, 625.6000)  (at most 3.0 %)
   check-locked-bench-2k: 12 runs, 1 open, 0 failing or stale
   CAPTURE-2K PASS: 45486 edges checked
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   SCAN-SHIFT PASS: 8 chains, 24216 bits checked, no mismatch and no X
   check_floorplan: every check passed on build/gfc-2k/2k/final/gfc.def
   check_pin_order: west 28, east 28, north 45, south 22 pins on the edges and layers of build/gfc-eco/full/final/gfc.def, in its order
   clk_smp  registers   6493    3.873    3.965    4.157    0.285   9-12
   signoff-2k: gfc_2k is not signed off; see signoff/pending

The power check's failing cases, the reset check on the final netlist, the
broken-chain case of the scan check, the pin-order check's swapped pair,
the hand-off views and their damaged copies, and the register-file check
passed as well. The figures equal R21's: setup +1.170 ns, hold +0.125 ns,
register skew 0.285 ns (over the release's 0.25 ns) and 8 global-route
overflow edges (over the release's none), both listed open.
