.. ===========================================================================
.. r34_repair_signoff.rst : whole sign-off of release 2.1.1
.. ===========================================================================

======================================
R34: whole sign-off of release 2.1.1
======================================

1. Run
======

``signoff run signoff/gfc_2k_clock.toml --record -j 12`` at commit
60bbca4, on the layout that ``make final RELEASE=2.1`` built below
``build/gfc-2k-clock`` from netlist a4b102294e9b (final DEF
60c6fb5bf946, trial D of R33). It ran from 23:24 UTC on 2026-12-23 to
00:06 UTC on 2026-12-24 (2,436 s) with the build folder held still; a
landing check run in a separate clone shared the machine for its last
15 minutes.

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 131 s
   PASS  electrical   19 of 19 items passed, 159 s
           note: 64 listed macro pins are held to the SDC's limits in place of their own
   PASS  slack        45 of 45 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  clocks       16 of 16 items passed, 283 s
   PASS  rtl          7 of 7 items passed, 603 s
           note: not a full proof: 52 of 19855 compare points rest on 20000 random cycles
   PASS  bench        16 of 16 items passed, 2036 s
   PASS  coverage     3 of 3 items passed, 2140 s
   PASS  power        4 of 4 items passed, 2212 s
   PASS  drc          3 of 3 items passed, 2212 s
   PASS  lvs          11 of 11 items passed, 2294 s
   PASS  ir           2 of 2 items passed, 2326 s
   PASS  gatesim      24 of 24 items passed, 2384 s
   PASS  mutants      2 of 2 items passed, 2436 s
   SIGNOFF PASS gfc_2k_clock: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(Excerpt: the other fourteen checks passed as well.) The RTL and the
netlist both changed, so every check ran in full: the bench with the
locked model of GB 20600-2006's PN945 generator, coverage, mutants, the
crossings with the register port's new reset synchronizer, equivalence
and gate-level simulation. The rtl check's note names the MAC lanes' sums,
as in R04. Sign-off still holds the SRAM address and mask pins to 1.5 ns
(the electrical check's note); ``make check-macro-slew RELEASE=2.1`` on
the same layout read 0.325 ns at most (``r33_repair_layout.rst``).

2. Figures
==========

R34 against release 2.1's sign-off R30. Sign-off's figures are from
``report.json``; the project's report is ``make clock-tree-report
RELEASE=2.1 TREE_STAGE=final``, and the power by class is
``power/r34_repair.rst`` (``make power-table``).

=====================================  ==================  ==================
Figure                                 R34 (2.1.1)         R30 (2.1)
=====================================  ==================  ==================
Setup, func, ss_100C_1v60              +1.314 ns           +1.277 ns
Hold, func, ff_n40C_1v95               +0.050 ns           +0.045 ns
Setup, shift, ss_100C_1v60             +1.819 ns           +1.838 ns
Clock skew, sign-off                   0.214 ns            0.200 ns
Register skew, project report          0.244 ns            0.217 ns
Mean insertion delay, project report   3.329 ns            3.222 ns
Clock latency, sign-off                3.370 ns            3.246 ns
Port-register skew                     0.081 ns            0.082 ns
Clock slew at tt                       122.8 ps            120.6 ps
Power at the workload                  47.93 mW            47.89 mW
Clock-tree cells' share                6.04 mW (682)       6.08 mW (650)
Clock gates                            156                 196
IR drop, worst rail                    0.216% (3.88 mV)    0.2175% (3.92 mV)
Placed cells, final                    35,230              35,184
Cell area                              421,950 um2         422,725 um2
Wire length                            1,724.7 mm          1,710.5 mm
Global-route overflow                  12 edges            4 edges
DRC, router violations                 0, 0                0, 0
Coverage, lines and branches           100%, 97.14%        100%, 97.14%
Mutants, all and control               100%, 100%          100%, 100%
=====================================  ==================  ==================

The worst setup path at ss_100C_1v60 runs from the PN generator's tap
window into a correlator, both below the datapath gate:

.. code-block:: text

   Startpoint: u_estimator.u_pn_gen.delayed_minus[6]$_DFFE_PP_
   Endpoint: u_estimator.g_tap[6].u_correlator.high_q[9]$_DFF_P_
   Path Group: clk_smp
     0.0852 ^ clk_smp (in)
     0.5076 ^ clk_smp_root2792/X (sky130_fd_sc_hd__clkbuf_16)
     1.7592 ^ u_estimator.u_datapath_gate.u_gate/GCLK (sky130_fd_sc_hd__sdlclkp_1)
     3.5038 ^ u_estimator.u_pn_gen.delayed_minus[6]$_DFFE_PP_/CLK
    12.6113   data arrival time
    14.1929 ^ u_estimator.g_tap[6].u_correlator.high_q[9]$_DFF_P_/CLK
    -0.3300   clock uncertainty
     0.2931   clock reconvergence pessimism
    13.9251   data required time
     1.3138   slack (MET)

The worst hold at ff_n40C_1v95 is again the register port's input path,
``reg_wdata[15]`` to ``u_bridge.transfer_data[15]``, +0.050 ns.

3. Not checked
==============

The release run of 2.1.1 is R36 (``r35_release.rst``). The SRAM pins'
0.5 ns is the project's check, not sign-off's (``signoff/pending``,
``macro_pin_slew``).
