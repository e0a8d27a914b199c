.. ===========================================================================
.. r20_power_check.rst : power and IR drop of release 2.0
.. ===========================================================================

==========================================
R20: power and IR drop of release 2.0
==========================================

1. Cause
========

The sign-off of release 2.0 (``signoff/gfc_2k.toml``) stops its power and
IR checks before they measure anything:

.. code-block:: text

   power  error  power.macro_mw: sky130_sram_1kbyte_1rw1r_8x1024_8 must be a macro of the layout, with a power above zero
   ir     error  power.macro_mw: sky130_sram_1kbyte_1rw1r_8x1024_8 must be a macro of the layout, with a power above zero

The locked ``signoff/gfc.limits.toml`` assumes 4 mW for the 1 KB capture
macro of release 1.x, which release 2.0 no longer has. The locked files
and the command stay as they are, so both checks stay open, and
``make power-check`` stands in for them. It measures the workload power
against the 52.0 mW of ``signoff/gfc_2k.limits.toml`` and the static IR
drop of each rail against the 3% of ``signoff/gfc.limits.toml``.

2. Method
=========

``flow/power_final.tcl`` reads the final DEF, the typical Liberty of the
cells and SRAMs, the typical SPEF and the activity file of a sign-off run
of the same layout, and the flow SDC. It stops when an input is missing,
when a driver with a load has no parasitics, or when a register clock pin
lacks the workload's activity. Each SRAM draws its Liberty power plus the
assumption of the configuration (6 mW for each 2 KB macro and 4 mW for
the transmit history in release 2.0). The same power is set on each macro
for the grid solver, which then solves ``vccd1`` and ``vssd1`` with ideal
sources at the feed points of the configuration's power file (the met5
strap ends at the west and east die edges). The solver must carry the
block's whole power, or the run stops. ``checks/power_limits.py`` takes the
assumptions, feed points, supply and limits from the configuration and
its included files, and holds the report to the limits. The instance
table goes through ``make power-table`` as well.

Two points differ from the flow's other scripts:

- The platform's technology LEF gives no via resistance, and the solver
  refused the grid with it (PSM-0021). The kit's nominal technology LEF is
  read instead, which differs only in those resistances, the ``licon``
  layer and the ``li1`` sheet resistance.
- 677 outputs have no parasitics (spare cells, ties and antenna loads that
  drive nothing). None of them drives a load, which the script requires.

Flip-flops behind a free-running clock (1,496 of them) keep the clock as
the source of their clock pin's activity. The script requires the
activity file's figure for each such pin to equal the clock's, and it does.

3. Calibration on release 1.2
=============================

``make power-check`` ran on release 1.2's full outline (final DEF SHA-256
beginning 1fa3a51f0ad6) with the activity and typical SPEF of a sign-off run of that layout, whose
own power and IR checks passed with R16's figures. The figures are listed
below against that run's ``report.json``.

=============================  ================  ===========  ==========
Figure                         Sign-off          power-check  Difference
=============================  ================  ===========  ==========
Block power (mW)               60.48             60.46        -0.03%
Sequential (mW)                10.31             10.31        0.0%
Combinational (mW)             13.64             13.63        -0.03%
Clock (mW)                     7.16              7.16         0.0%
Macro, with 28 mW assumed      29.36             29.35        -0.03%
Internal (mW)                  17.53             17.53        0.0%
Switching (mW)                 14.88             14.86        -0.1%
Leakage (mW)                   0.067             0.067        0.0%
IR drop ``vccd1`` (mV)         3.97 (0.220%)     3.99         +0.5%
IR drop ``vssd1`` (mV)         4.12 (0.229%)     4.15         +0.7%
=============================  ================  ===========  ==========

Both put the worst drop of each rail at
``u_capture.g_bank[1].g_lane[0].u_sram.u_macro`` (1195.29, 260.57). The
class totals of the instance tables agree within 0.02 mW. The sign-off's
table charges each SRAM about 1 uW of switching power that the timer here
gives as zero, which accounts for most of the 0.02 mW. The drops are 0.5%
and 0.7% higher. The solver reports three digits, and which via
resistances the sign-off takes was not seen, so the cause was not
narrowed further. No difference reaches a few percent, so the method was
left as it is.

4. Release 2.0
==============

The check ran on release 2.0's final DEF (SHA-256 beginning 7ae0f7c26f92)
with the activity and typical SPEF of a sign-off run of that layout, the
one that stopped at power. ``make power-check RELEASE=2.0
POWER_RUN=build/signoff/gfc_2k`` passed:

.. code-block:: text

   PASS  power            48.20 mW  (at most 52.00 mW)
   PASS  IR drop vccd1    3.88 mV, 0.216 %  clkbuf_9_2__f_clk_smp (654.5800, 753.4400)  (at most 3.0 %)
   PASS  IR drop vssd1    3.92 mV, 0.218 %  FILLER_57_1723 (798.1000, 625.6000)  (at most 3.0 %)

The power by class is listed below beside release 1.2's, in mW. The table
by unit is ``runs/power/r20_2k.rst``.

===============================  ==================  ==================
Class                            Release 2.0 (R20)   Release 1.2 (R16)
===============================  ==================  ==================
Sequential                       10.33               10.31
Combinational                    13.68               13.63
Clock                            7.05                7.16
SRAMs, Liberty                   1.14                1.35
SRAMs, assumed                   16.00               28.00
Block                            48.20               60.46
===============================  ==================  ==================

The plan expected about 48.4 mW (``plan.rst`` section 11.5). The figures
rest on the SRAMs' typical-only views and assumed powers, so they are
estimates. Each run took 47 to 48 s on 4 threads.

5. Failing inputs
=================

``make check-power-check-fails`` ran on both releases, and power-check
failed on each bad input with its own message. The lines of release 2.0
are listed below.

.. code-block:: text

   power_final: ACTIVITY file build/so/power-check-bad/gfc_2k/missing.tcl is missing
   power_final: 6605 of 6611 register clock pins have no activity from build/so/power-check-bad/gfc_2k/no_clock_pins.tcl ...
   FAIL  power            48.20 mW  (at most 48.10 mW)
   FAIL  IR drop vccd1    479.00 mV, 26.611 %  clkbuf_leaf_50_clk_smp (326.8300, 873.1200)  (at most 3.0 %)

The last case keeps one feed point a rail, at the east end of the
southmost strap. Release 1.2 failed in the same four places (1,040 mV on
``vccd1`` in the last case).

6. Not run
==========

The sign-off's own power and IR checks of release 2.0 did not run, for
the cause above, and stay open. No sign-off run of release 2.0 was made
for this record. The check read copies of an earlier run's activity and
parasitics, placed where such a run writes them.
