.. ===========================================================================
.. r25_2k_signoff.rst : whole sign-off run of release 2.0.1
.. ===========================================================================

========================================
R25: whole sign-off run of release 2.0.1
========================================

1. Run
======

R25 is a whole run of ``signoff run signoff/gfc_2k.toml --record -j 14``
on the release 2.0 layout of commit c92dcf0 (netlist 2c65778a9f8a, final
DEF 132df349e923), built by ``make final RELEASE=2.0`` with R23b's pin
regions, R24i's clock ECO and the antenna stage. The locked limits of
commit 94a3f5a assume power for the transmit history's macro in
``gfc.limits.toml`` and for the 2 KB capture macros in
``gfc_2k.limits.toml``, so the command ran power and IR drop. The run took
21 minutes and recorded its figures in ``runs/signoff.csv`` (commit
c7793fb). Its verdict:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 68 s
   PASS  clocks       16 of 16 items passed, 140 s
   PASS  lvs          11 of 11 items passed, 393 s
   PASS  drc          3 of 3 items passed, 665 s
   PASS  power        4 of 4 items passed, 1167 s
   PASS  ir           2 of 2 items passed, 1236 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS gfc_2k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

An earlier whole run on the same layout without the antenna stage was
stopped after its antenna check failed (``runs/r24_clock_eco.rst``
section 4).

2. Power and IR drop
====================

The command's figures are set beside the project's ``make power-check
RELEASE=2.0 POWER_RUN=build/signoff/gfc_2k``, which reads R25's activity
and typical parasitics and each SRAM's assumption from
``gfc_2k.toml``'s included limits (6, 6 and 4 mW).

=====================  ===============================  ===============================
Figure                 Sign-off (R25)                   ``make power-check``
=====================  ===============================  ===============================
Power at the workload  48.70 mW (limit 52.0)            48.68 mW
IR drop, vccd1         3.94 mV, 0.2188%                 3.94 mV, 0.2189%
IR drop, vssd1         3.99 mV, 0.2214%                 3.99 mV, 0.2217%
=====================  ===============================  ===============================

They agree within 0.05%, so no difference needed a cause. The power of the
first cut (R21, project's check) was 48.47 mW. The table by unit and class
(``runs/power/r25_2k.rst``) puts the 0.23 mW more in the clock tree
(6.92 against 6.70 mW, the clock ECO's 17 delay buffers and larger cells)
and the data buffers (4.96 against 4.78 mW, the ECO's 1,826 hold buffers).
The assumptions of every configuration now come from their new places in
the lock: ``checks/power_limits.py settings`` gives 4 mW for both 1 KB
masters for ``gfc_lp``, ``gfc_narrow_lp``, ``gfc_metal`` and
``gfc_narrow_metal``, and 6 and 4 mW for ``gfc_2k``.

3. Figures
==========

The figures of R25 are listed below beside those of R21.

=====================================  ==================  ==================
Figure                                 R25                 R21
=====================================  ==================  ==================
Setup, func, ss_100C_1v60              +1.155 ns           +1.170 ns
Hold, func, ff_n40C_1v95               +0.145 ns           +0.125 ns
Setup, shift, ss_100C_1v60             +1.651 ns           +1.731 ns
Clock skew, sign-off                   0.269 ns            0.306 ns
Register skew, project report          0.244 ns            0.285 ns
Mean insertion delay, project report   4.106 ns            3.965 ns
Port-register skew                     0.108 ns            0.142 ns
Clock slew at tt                       111.7 ps            95.7 ps
Wire length                            1,717.6 mm          1,706.1 mm
Cell area                              437,157 um2         429,651 um2
Coverage, lines and branches           100%, 97.14%        100%, 97.14%
Mutants, all and control               30 of 30, 20 of 20  30 of 30, 20 of 20
=====================================  ==================  ==================

The worst setup path is still the estimator's, from
``u_estimator.difference_negative[13]`` to
``u_estimator.g_tap[14].u_correlator.high_q[10]``, with 1.155 ns to spare.
Both its registers lie behind the datapath gate.

4. Not met
==========

Sign-off's own ``clk_smp`` skew figure is 0.269 ns, over the 0.25 ns of
release 1.2's job, while the project's register report, which the
release's target names, reads 0.244 ns. Global routing leaves 1 gcell
edge over the adjusted capacity (R23b). Both stand in ``signoff/pending``.
The project's checks on this layout ran in the release run (R26).
