.. ===========================================================================
.. r09_power.rst : workload power of release 1.1 and the 1.2 budget
.. ===========================================================================

==============================================
R09 power: where release 1.1 spends its power
==============================================

1. Source
=========

The tables were made by ``make power-table`` (``checks/power_table.py``) from
the ``power/instances.tsv`` and ``report.json`` of the release run R09 at
commit e6b26eb, and from the final netlist of each revision, which tells the
clock-tree cells apart by tracing the clock ports through buffers, inverters
and clock gates. They are ``runs/power/r09_full.rst`` and
``runs/power/r09_narrow.rst``. Each total equals the sign-off's
``power_mw`` (80.08 mW full, 81.22 mW narrowed), of which 28 mW is the
specification's 4 mW for each SRAM. The sign-off ran the bench's workload on
the final netlist at the typical corner.

2. Findings
===========

The design's own 52.1 mW (full outline) is mostly clock. The flip-flops take
22.1 mW, 20.2 mW of it internal power at their clock pins, and the clock tree
another 10.4 mW. About 3.0 mW a thousand flip-flops is spent whether a
register loads or not. The units whose registers load once a sample or less
are clocked in every cycle: the tap banks (1,538 flip-flops, 6.6 mW), the
transmit line (600, 2.4 mW), the register file (408, 1.7 mW), the monitor,
canceller and transmit history (429, 1.9 mW), and the output stage, whose
363 flip-flops have no enable but carry a sample only when its valid bit is
set (1.5 mW). The capture writer and the estimator are gated already and
cost 1.4 mW together. The MAC lanes (1,104 flip-flops, 6.4 mW) work in every
cycle of a slot and are not gated.

The SRAMs' clock pins cost 4.3 mW, since the macro Liberty charges each edge
at ``clk0`` the same energy whether the port is selected or not. The
transmit history's macro takes 1.76 mW on the free-running clock, and the six
capture macros 0.43 mW each on the capture gate's clock.

3. Budget of release 1.2
========================

The limit is 68.0 mW at the workload for each revision, so the full outline
must give up 12.1 mW and the narrowed one 13.2 mW. The planned fixes and the
saving that each is expected to give are listed below. The figures are
estimates from the tables above, with the gated registers' clock power cut
to their share of loading cycles (one in six for a sample, none for a
register that the workload loads a few times) and a gate costing about
5 uW.

=====================================================  ==========  ============
Fix                                                    Now (mW)    Saving (mW)
=====================================================  ==========  ============
Clock gates on the tap banks (load and shadow writes)  6.59        6.2
Clock gates on the transmit line (once a sample)       2.39        1.9
Clock gates on the register file's written registers   1.66        1.3
Clock gates in the monitor, canceller, history         1.88        0.9
Clock gates on the output stage by stage valid         1.54        1.2
Clock-tree cells behind closed gates                   10.37       3.0
SRAM clocks stopped when the port is idle              4.32        2.7
Gate cells added (about 150)                           0.01        -0.8
Spare cells (tied, leakage only)                       0           0.0
Total                                                              16.4
=====================================================  ==========  ============

The total would bring the full outline to about 63.7 mW and the narrowed one
to about 64.8 mW, some 3 mW inside the limit. The clock-tree figure is the
least certain: it assumes that half of the tree's power is in the branches
behind the new gates. Each fix is judged at placement with the workload's
activity and confirmed by the sign-off's power check on the routed layout.
