.. ===========================================================================
.. r09_release.rst : release 1.1 of both revisions
.. ===========================================================================

R09: release 1.1
================

Release 1.1 was built from a clean checkout of commit e6b26eb with an empty
build folder, by ``make signoff SIGNOFF_FLAGS=--release``. The target built
both revisions of release 1.0 from ``rtl/`` and held their DEFs to the sums
of R07, put the ECO into each, synthesized the patched RTL, ran
``signoff run signoff/gfc_eco.toml --release`` and
``signoff run signoff/gfc_narrow_eco.toml --release``, then the project's
own checks and the hand-off views of both revisions, and it ended without
error after 72 minutes.

Two earlier attempts stopped. At commit 66d928c the target did not
synthesize the 1.1 RTL, so the full outline's run failed ``size``,
``equiv`` and ``gatesim`` for want of ``files.synth`` (commit 7595334 adds
the step). At that commit ``check-scan-fails`` would have looked for the
broken netlist's log under the name given to the scan checks before it;
this was found by running the remaining checks on the working tree, and
commit e6b26eb names that log, before the second attempt reached it. Each
was stopped and the whole run started again from a new clean checkout.

Release 1.0 and the ECO
-----------------------

.. code-block:: text

   build/gfc/full/final/gfc.def: OK
   build/gfc/narrow/final/gfc.def: OK
   build/so/release-1.0/gfc.def: FAILED
   check-release-1.0 failed on a changed DEF, as it must

The ECO's DEFs of both revisions are byte for byte those of R08
(SHA-256 beginning 0432121a4694 full and c3a94203bd5d narrowed).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS gfc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gfc_narrow_eco: 31 passed; not applicable: rebuilt, levels, faults

Under ``--release`` the record check compares the figures with
``runs/signoff.csv`` (R08) and passed in both runs. Every main figure is
that of R08: setup slack +0.504 / +0.929 ns at ss_100C_1v60, shift setup
+0.504 / +0.949 ns, hold +0.119 / +0.122 ns at ff_n40C_1v95, 38,233 /
37,367 placed cells, clock slew 147.9 / 129.3 ps at tt_025C_1v80, power
80.08 / 81.22 mW, IR drop 0.289% / 0.324%, port-register skew 0.203 /
0.078 ns, 120 cells added and none moved, resized or removed in each
revision.

Project checks
--------------

Every project check that ``make signoff`` runs after the sign-off command
passed on both revisions, and each of those that must fail on a damaged
input did:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0   (both revisions)
   scan: clk_smp chains 920 to 921 flip-flops, spread 1
   SCAN-SHIFT PASS: 8 chains, 24048 bits checked, no mismatch and no X             (both revisions)
   check-scan failed on the broken netlist, as it must
   RESET-X PASS: 1093 cycles, no unknown control output                            (both revisions)
   PASS  scan_chains    clk_smp 921 921 920 920 920 920 920, clk_reg 51            (both revisions)
   check_floorplan: every check passed on build/gfc-eco/full/final/gfc.def         (and narrow)
   check_pins: west 28, east 28 and south 22 pins identical, north 45 moved 57.12 um in order
   check-pins failed on the damaged DEF, as it must
   check-eco-bench-fails: the residual alarm test fails on the release 1.0 RTL, as it must
   check-views failed on the damaged LEF, Liberty, pin view, netlist and SDC, as it must

The hand-off SDC check of the full outline, then of the narrowed one:

.. code-block:: text

   PASS  timing     gfc_func.sdc: worst setup 0.2733 ns at ss_100C_1v60 and hold 0.1354 ns at ff_n40C_1v95, and the slack of all 121 ports, within 1 ps of the project's constraints
   PASS  timing     gfc_shift.sdc: worst setup 0.2733 ns at ss_100C_1v60 and hold 0.1354 ns at ff_n40C_1v95, and the slack of all 121 ports, within 1 ps of the project's constraints
   PASS  timing     gfc_func.sdc: worst setup 0.7762 ns at ss_100C_1v60 and hold 0.1196 ns at ff_n40C_1v95, and the slack of all 121 ports, within 1 ps of the project's constraints
   PASS  timing     gfc_shift.sdc: worst setup 0.7762 ns at ss_100C_1v60 and hold 0.1196 ns at ff_n40C_1v95, and the slack of all 121 ports, within 1 ps of the project's constraints

The view check times the hand-off SDC and the project's constraints in one
timer session each, with the flow's extraction, and its figures are not
sign-off's.

Not run
-------

``make signoff-1.0`` (the sign-off command on release 1.0) was not run at
this commit; release 1.0 was signed off at 7d6f931 (R07), and here only its
rebuilt DEFs were compared with R07's. The bench runs only seed 1 and its
twelve runs; the weak points of ``res_alarm`` are listed in
``r08_eco.rst``.
