.. ===========================================================================
.. r31_release.rst : release runs of release 2.1
.. ===========================================================================

===================================
R31 and R32: release runs of 2.1
===================================

1. Runs
=======

Each run is a clean checkout of main with an empty build folder beside
the lock, running ``make signoff SIGNOFF_FLAGS=--release``: releases 1.2
and 1.3 of both outlines, release 2.0.1 and release 2.1, each built from
the committed files, signed off under the release bars, with every project
check on releases 1.3, 2.0.1 and 2.1.

======  =========  ===============================  ===========  ======
Run     Commit     Time (UTC, 2026-12-23)           Wall time    Exit
======  =========  ===============================  ===========  ======
R31     1849520    05:54 to 08:13                   8,353 s      2
R32     62b9bed    08:34 to 10:31                   6,971 s      0
======  =========  ===============================  ===========  ======

R31 shared the machine with a CI run of 25 minutes and with the project's
checks on R30's layout in the main build; R32 shared it with a CI run at
the lowest priority (nice 19) for its first 26 minutes.

2. R31
======

All six configurations passed under the release bars, the record check
included:

.. code-block:: text

   SIGNOFF PASS gfc_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gfc_narrow_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gfc_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gfc_narrow_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gfc_2k: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gfc_2k_clock: 30 passed; not applicable: frozen, rebuilt, levels, faults

The rebuilt DEFs of releases 1.2, 1.3 and 2.0.1 equalled R16's, R18's and
R25's (``make check-release-1.2``, ``check-release-1.3`` and
``check-release-2.0``, each with its failing case), and release 2.1's
final DEF was R30's (511312db6382). Every project check on releases 1.3
and 2.0.1 passed. On release 2.1 the power check, its failing case and
the hold pairs passed, and then the project's equivalence check of the
final netlist (``make eq-place RELEASE=2.1``) ended undecided:

.. code-block:: text

   diagnosis: registers without partner (clock gates): candidate
     clone_10_u_output_stage_g_s3_gate_1__u_gate_u_gate, ... and 73 more
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the
     registers was found

An undecided proof is no pass, so ``make`` stopped with exit status 2 and
the remaining project checks of release 2.1 did not run in R31. The check
compared free registers (mode ``replace``), which could not relate the
tree builder's copies of clock gates, and 1,490 registers of the
reference stayed unknown. With the keys ``clock_gates: as_enables`` and
``cloned_gates: allow`` in that mode it stayed undecided on the same
1,490 registers (two trial jobs on the same inputs). Commit 62b9bed
compares release 2.1 register by register (``registers: paired``, the
strict claim, with ``cloned_gates: allow`` and ``golden_x: free``); on the
same netlist it gives:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
     of mode strict, register by register, assuming inputs held at
     constants: scan_en=0; control_rule: off; cloned_gates: allow (copies
     of a clock gate are taken to power up alike); boxes, compared at
     their pins alone: 3

The same job failed (exit 2, unmatched registers) on two damaged copies of
that netlist: one copy of a clock gate given another gate's enable, and
one ``and2`` turned into an ``or2``. Releases 1.3 and 2.0.1 keep the
check in mode ``replace``.

The other project checks of release 2.1 that R31 did not reach (scan
shift and its failing case, four-state reset, floorplan with the root
row and its failing case, the abstract pins and their failing case, the
views' failing cases, clock-parts' failing case) passed on the same
layout in the main build before R32 started; ``check-pins-2k`` needs
release 1.3's DEF, which that build lacked, and ran only in the release
runs.

3. R32
======

R32 ended with exit status 0. All six configurations passed under the
release bars, the record check included:

.. code-block:: text

   SIGNOFF PASS gfc_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gfc_narrow_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gfc_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gfc_narrow_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gfc_2k: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gfc_2k_clock: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: the sign-off command has run on release 1.2 and 1.3 of both
   revisions and on releases 2.0.1 and 2.1, and the project's own checks on
   releases 1.3, 2.0.1 and 2.1

The rebuilt DEFs of releases 1.2, 1.3 and 2.0.1 equalled R16's, R18's and
R25's, each check with its failing case, and release 2.1's final DEF was
R30's (511312db6382), with R30's figures: 47.89 mW, setup +1.277 ns, hold
+0.045 ns, sign-off skew 0.200 ns. Every project check on releases 1.3,
2.0.1 and 2.1 passed, 22 failing cases among them. On release 2.1:
power check, hold pairs, equivalence of the final netlist (register by
register, ``EQUIVALENT (exit 0)``), scan shift, four-state reset,
floorplan with the root row, pin order against release 1.3, views,
abstract pins (318 shapes equal to release 2.0.1's), clock-tree report and
the parts of the mean arrival at all three corners.
