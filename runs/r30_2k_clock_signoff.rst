.. ===========================================================================
.. r30_2k_clock_signoff.rst : whole sign-off runs of release 2.1
.. ===========================================================================

========================================
R28 to R30: whole sign-off of release 2.1
========================================

1. Runs
=======

Each run is ``signoff run signoff/gfc_2k_clock.toml --record -j 12`` on
the layout that ``make final RELEASE=2.1`` builds below
``build/gfc-2k-clock``, with netlist 2c65778a9f8a (release 2.0's
synthesis).

======  =========  ==================  ==============================================
Run     Commit     Final DEF           Outcome
======  =========  ==================  ==============================================
R28     0af293d    trial F9 (R27)      29 passed, but the build folder was rebuilt
                                       with trial F16 while its later checks ran;
                                       void, its recorded rows were discarded
R29     5a795df    529d01fe8974 (F16)  ``SIGNOFF FAIL``: 28 passed, LVS failed
R30     9576312    511312db6382        ``SIGNOFF PASS gfc_2k_clock: 29 passed``
======  =========  ==================  ==============================================

R29 ran on the layout of R27's trial F16, whose root row held a tap at
each end and the root ``clkbuf_16`` in the middle. LVS found ``vccd1`` in
two pieces: the root's n-well was an island with no tap, so its ``VPB``
was not joined to the supply (design review C-1). Commit 68d6001 puts the
taps against the root on both sides, and ``make check-floorplan
RELEASE=2.1`` requires the row's three cells to abut. The tree and every
other cell are unchanged: R29's and R30's figures below agree but for LVS.

R30 ran on the fixed layout, final DEF 511312db6382, from 05:24 to 05:52
UTC on 2026-12-23 (1,628 s), with the build folder held still. Two
earlier starts of R30 do not count. The first was cut off by a stop of
the machine after 17 checks. The second, on the replaced machine, ended
in ``SIGNOFF FAIL`` on the design, bench, coverage, mutants, gatesim,
power, IR and goals checks, because the bench of releases 1.3 and 2.x
(``build/gfc-eco/tb``, written by ``make eco-sources``) was not there
yet; R30's rows replaced the rows it recorded. The
commits after 9576312 change the pictures target, documents and records,
nothing that the layout or the sign-off reads. The layout was rebuilt on
the replaced machine by ``make final RELEASE=2.1`` with the same DEF.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 65 s
   PASS  electrical   19 of 19 items passed, 71 s
   PASS  slack        45 of 45 items passed, 72 s
   PASS  clocks       16 of 16 items passed, 115 s
   PASS  routing      6 of 6 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 1065 s
   PASS  bench        16 of 16 items passed, 1140 s
   PASS  coverage     3 of 3 items passed, 1156 s
   PASS  lvs          11 of 11 items passed, 1156 s
   PASS  rtl          7 of 7 items passed, 1261 s
   PASS  power        4 of 4 items passed, 1265 s
   PASS  ir           2 of 2 items passed, 1307 s
   PASS  gatesim      24 of 24 items passed, 1375 s
   PASS  mutants      2 of 2 items passed, 1380 s
   PASS  drc          3 of 3 items passed, 1628 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS gfc_2k_clock: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(Excerpt: the other twelve checks passed as well.) The netlist differs
from release 2.0.1's in its clock tree and the tree builder's copies of
clock gates, so the run's equivalence, rtl, gate-level simulation, bench,
coverage and mutant checks ran on it in full.

2. Figures
==========

R30 against release 2.0.1's sign-off R25. Sign-off's figures are from
``report.json``; the project's report is ``make clock-tree-report
RELEASE=2.1 TREE_STAGE=final`` on the same layout.

=====================================  ==================  ==================
Figure                                 R30 (release 2.1)   R25 (2.0.1)
=====================================  ==================  ==================
Setup, func, ss_100C_1v60              +1.277 ns           +1.155 ns
Hold, func, ff_n40C_1v95               +0.045 ns           +0.145 ns
Setup, shift, ss_100C_1v60             +1.838 ns           +1.651 ns
Clock skew, sign-off                   0.200 ns            0.269 ns
Register skew, project report          0.217 ns            0.244 ns
Mean insertion delay, project report   3.222 ns            4.106 ns
Clock latency, sign-off                3.246 ns            -
Port-register skew                     0.082 ns            0.108 ns
Clock slew at tt                       120.6 ps            111.7 ps
Power at the workload                  47.89 mW            48.70 mW
IR drop, worst rail                    0.2175% (3.92 mV)   0.221%
Placed cells, final                    35,184              37,816
Cell area                              422,725 um2         437,157 um2
Wire length                            1,710.5 mm          1,717.6 mm
Global-route overflow                  4 edges             1 edge
DRC, router violations                 0, 0                0, 0
Coverage, lines and branches           100%, 97.14%        100%, 97.14%
Mutants, all and control               100%, 100%          100%, 100%
=====================================  ==================  ==================

The worst setup path at ss_100C_1v60 (``timing/func/ss_100C_1v60/setup.rpt``
of the run) is again the estimator's carry chain, now into
``u_estimator.g_tap[7].u_correlator.carry_q``:

.. code-block:: text

   Startpoint: u_estimator.difference_negative[0]$_SDFF_PP0_
   Endpoint: u_estimator.g_tap[7].u_correlator.carry_q$_DFF_P_
   Path Group: clk_smp
     0.0864 ^ clk_smp (in)
     0.4884 ^ clk_smp_root2672/X (sky130_fd_sc_hd__clkbuf_16)
     0.9491 ^ clkbuf_0_clk_smp_root2664/X (sky130_fd_sc_hd__clkbuf_16)
     1.3420 ^ clkbuf_leaf_0_clk_smp_root2664/X (sky130_fd_sc_hd__clkbuf_16)
     1.7072 ^ u_estimator.u_datapath_gate.u_gate/GCLK (sky130_fd_sc_hd__sdlclkp_4)
     3.3750 ^ u_estimator.difference_negative[0]$_SDFF_PP0_/CLK
    12.2549   data arrival time (seven full adders in series)
    14.0840 ^ u_estimator.g_tap[7].u_correlator.carry_q$_DFF_P_/CLK
    -0.3300   clock uncertainty
     0.2045   clock reconvergence pessimism
    13.5323   data required time
     1.2774   slack (MET)

The datapath gate, which clocks 1,808 registers, hangs three cells below
the port, behind the root at the pin; in release 2.0.1 it was the sixth
cell. The worst hold at ff_n40C_1v95 is the register port's input path
(``timing/func/ff_n40C_1v95/hold.rpt``):

.. code-block:: text

   Startpoint: reg_wdata[15] (input port clocked by clk_reg)
   Endpoint: u_bridge.transfer_data[15]$_DFFE_PP_
     0.8342 ^ u_bridge.transfer_address[7]$_DFFE_PP_/CLK   (reference register)
     0.9833   data arrival time
     0.9269 ^ u_bridge.transfer_data[15]$_DFFE_PP_/CLK
     0.0500   clock uncertainty
    -0.0381   library hold time
     0.0446   slack (MET)

Its input delay counts from the ``clk_reg`` arrival of the reference
register, 0.09 ns ahead of the capturing one; release 2.1's ``clk_reg``
tree has 23 cells against 18 (design review C-4).

3. Power by class
=================

``make power-table RELEASE=2.1 POWER_RUN=build/signoff/gfc_2k_clock``
wrote ``runs/power/r30_2k_clock.rst`` from R30's instance table; release
2.0.1's is ``runs/power/r25_2k.rst``. In mW:

=============  ===========  ===========  ============  ===========  ========
Class          R30 cells    R30 mW       R25 cells     R25 mW       Change
=============  ===========  ===========  ============  ===========  ========
clock tree     650          6.08         1,226         6.92         -0.84
clock gate     196          0.66         119           0.35         +0.31
flip-flop      6,605        10.31        6,605         10.37        -0.06
logic          22,733       8.87         22,734        8.94         -0.07
data buffer    4,896        4.81         7,014         4.96         -0.15
SRAM           3            1.15         3             1.15         0.00
SRAMs assumed  3            16.00        3             16.00        0.00
block                       47.89                      48.70        -0.81
=============  ===========  ===========  ============  ===========  ========

The clock tree's share falls from 6.92 to 6.08 mW with about half the
tree cells. The tree builder's 77 copies of clock gates add 0.31 mW, so
the clock network (tree and gates) draws 6.74 mW against 7.27 mW. The
data buffers fall by 2,118 cells, most of them hold buffers: the flow
inserted 185 (2 at the tree stage, 183 on the global routes) against
2,309 in release 2.0.1 (334, 149 and the clock ECO's 1,826). The
project's ``make power-check RELEASE=2.1`` gives 47.87 mW and an IR drop
of 3.80 and 3.92 mV (0.211% and 0.218%), within 0.05% of the command's.

4. Project checks on the layout
===============================

On R30's layout and output, in the main build: ``make hold-pairs
RELEASE=2.1`` paired 13,400 endpoints at ff_n40C_1v95, sign-off at most
0.034 ns below the flow (0.028 ns where sign-off reads under 0.2 ns);
``make check-views RELEASE=2.1`` and ``make check-abstract-pins-2k``
passed (318 pin shapes equal to release 2.0.1's abstract);
``make clock-parts`` gave the parts of ``floorplan.rst`` section 16.6.
All of them and the other project checks ran again in the release run.

5. Not met
==========

Global routing leaves 4 gcell edges one track over the adjusted capacity
(``signoff/pending``, ``grt_overflow_2k_clock``); detailed routing
completes them with no violation, and DRC passed.
