.. ===========================================================================
.. r35_release.rst : release runs of release 2.1.1
.. ===========================================================================

=====================================
R35 and R36: release runs of 2.1.1
=====================================

1. Runs
=======

Each run is a clean checkout of main with an empty build folder beside
the lock, running ``make signoff SIGNOFF_FLAGS=--release``: release 2.1.1
built from the committed files, signed off under the release bars, with
every project check on its RTL, bench and final layout.

======  =========  ===============================  ===========  ======
Run     Commit     Time (UTC, 2026-12-24)           Wall time    Exit
======  =========  ===============================  ===========  ======
R35     919ae3e    00:14 to 00:37                   1,380 s      2
R36     5759536    00:43 to 01:34                   3,067 s      0
======  =========  ===============================  ===========  ======

R35 shared the machine with a landing check run of main in another clone,
and R36 with another such run at a lower priority (nice 5) for its first
43 minutes, which passed.

2. R35
======

The layout came out with R34's final DEF, 60c6fb5bf946, but the sign-off
found no bench:

.. code-block:: text

   ERROR bench        0 of 1 items passed, 0 s
           error run: the design's bench: there is no file build/gfc-eco/tb/gfc_model.sv
   SIGNOFF FAIL gfc_2k_clock (not signed off): 21 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, goals, record

``design_2k.json`` names release 1.3's bench below ``build/gfc-eco/tb``,
which ``make eco-sources`` writes. The release target used to reach it
through the targets of releases 1.2 and 1.3, which left ``make signoff``
at commit 60bbca4, so nothing wrote it in a clean checkout; R34 had run in
the main checkout, where it was already written. The project's power
check then stopped the run for want of the sign-off's activity. Commit
5759536 has ``signoff-2k-clock`` make ``eco-sources`` first.

3. R36
======

The sign-off passed under the release bars, the record check included,
with R34's figures:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1547 s
   PASS  coverage     3 of 3 items passed, 1578 s
   PASS  lvs          11 of 11 items passed, 1655 s
   PASS  mutants      2 of 2 items passed, 1920 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gfc_2k_clock: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF was R34's (60c6fb5bf946). Every project check passed, each
with its failing case where it has one:

.. code-block:: text

   PASS  power            47.90 mW  (at most 52.00 mW)
   largest_gap_all            0.0374 ns at u_regfile.g_pulse[4].u_gate.u_gate/GATE (flow 1.6227, sign-off 1.5853)
   check-macro-slew: every SRAM address and mask pin within 0.5 ns at slow, typical and fast
   check-locked-bench-2k: 12 runs, 1 open, 0 failing or stale
   check-regfile-2k: rtl/gfc_2k/gfc_regfile.sv is release 1.3's register file
   CAPTURE-2K PASS: 45486 edges checked
   PN-GEN PASS: 544 samples checked
   check-bridge-reset (rtl): seeds 1 2 3, 0 failing
   [eqcheck] Verdict: EQUIVALENT (exit 0): ... mode strict, register by register
   SCAN-SHIFT PASS: 8 chains, 24232 bits checked, no mismatch and no X
   RESET-X PASS: 1093 cycles, no unknown control output
   PASS  scan_chains    clk_smp 928 927 927 927 927 927 927, clk_reg 53, 64 spare flip-flops off chains
   PASS  timing     gfc_func.sdc: worst setup 1.1171 ns at ss_100C_1v60 and hold 0.0571 ns at ff_n40C_1v95, ...
   PASS  318 pin shapes and the size equal checks/abstract_pins_2k.txt
   signoff: the sign-off command and the project's own checks have run on release 2.1.1

The open row of the locked bench is its ``registers`` run
(``locked_bench_2k``), as for releases 1.3 to 2.1.

4. Not run
==========

The releases before 2.1.1 were not rebuilt; their commits now fail
``signoff lock`` (README, section Releases at their own commits). The pin
order against release 1.3 (``make check-pins-2k``) needs release 1.3's
layout and was not run; the abstract's pins equal release 2.0.1's.
