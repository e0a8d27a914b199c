.. ===========================================================================
.. r04_signoff.rst : whole sign-off of the full outline
.. ===========================================================================

R04: whole sign-off of the full outline
=======================================

The routed full outline of R03 (netlist be940a4181a4, RTL 1f64106) was judged
by the whole sign-off command, ``signoff run signoff/gfc.toml``, at commit
2dbd71c, first without and then with ``--record``.

The first run passed every check but one::

    PASS  lock, design, size, structure, crossings, antenna, grid, equiv,
          placement, bench, parasitics, electrical, corners, slack, coverage,
          macros, clocks, constrained, exceptions, sdc, routing, power,
          gatesim, ir, mutants, lvs, rtl, drc, goals
    ERROR record       runs/signoff.csv has no row for gfc: run once with
                       --record, and commit it
    SIGNOFF FAIL gfc (not signed off): 29 passed; failed: record

The record check holds later runs to the figures of a recorded one, and the
project had none. The second run, with ``--record``, wrote
``runs/signoff.csv`` and ended::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gfc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Excerpts of the report (first run; the recorded run gave the same figures):

.. code-block:: text

   figures: setup_slack_ns=0.81624 hold_slack_ns=0.12183 period_ns=11.022
            setup_slack_shift_ss_100C_1v60_ns=1.667896
            power_mw=80.14 macro_power_mw=32.32 ir_drop_pct=0.289 ir_drop_mv=5.204
            placed_cells=38106 synth_cells=33513 cell_area_um2=441648.6
            port_skew_ns=0.210 clock_skew_ns=0.376 clock_latency_ns=3.815
            clock_slew_ps=116.8 wire_length_um=2189171.6 drc_violations=0
   PASS  rtl   note: not a full proof: 46 of 19731 compare points rest on
               20000 random cycles (g_lane[1].u_lane.sum_i[24] and 45 more)
   PASS  power note: the power of the SRAMs is only what Liberty and
               power.macro_mw state, so power and IR drop are estimates
   PASS  drc   note: black boxes, not checked inside: the kit's SRAMs;
               density was not checked

The S3 to S4 path of the output stage (finding DR-7), at ss_100C_1v60 with
the sign-off parasitics:

.. code-block:: text

   Startpoint: u_output_stage.s3_row_q2[10]$_DFF_P_
   Endpoint:   u_output_stage.s4_q[15]$_DFF_P_
     4.037  clock network delay (propagated)
     0.726  s3_row_q2[10]/Q, then two full adders and 18 gates of the carry-propagate add
    12.305  data arrival time
    14.142  data required time (330 ps uncertainty, 0.437 ns setup)
     1.837  slack (MET)

The half-cycle read of the transmit history (findings DR-11 and DR-13), with
the SRAM's typical view derated by 10%:

.. code-block:: text

   Startpoint: u_tx_history.u_sram.u_macro (falling edge, clk_smp)
   Endpoint:   u_tx_history.u_sram.rdata[8]$_DFFE_PP_
     9.171  clock network delay at the fall edge
     0.436  clk0 to dout0[8]
     0.878  buffer and read-data mux
    10.485  data arrival time
    13.922  data required time
     3.437  slack (MET, estimate)

Not covered by this run: the narrowed revision, which has no sign-off run
yet, and DRC inside the SRAMs, which the kit ships as black boxes.
