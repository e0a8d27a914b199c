.. ===========================================================================
.. r06_closure.rst : both revisions rebuilt with the closure fixes
.. ===========================================================================

R06: closure of both revisions
==============================

Both revisions were rebuilt from an empty build folder with the locked die
area goal, the sample-input hold margin, the narrowed channel cap and the
mute_pulse test, and judged by the whole sign-off run of each,
``signoff run signoff/gfc.toml --record`` and
``signoff run signoff/gfc_narrow.toml --record``.

Narrowed global route
---------------------

R05 went to detailed routing with 455 gcell edges over the adjusted
capacity at the west end of the middle channel. Rebuilt from this
session's full layout, the narrowed revision left 1,568. The RUDY and
congestion maps showed the overflow along the whole first segment of the
channel, between the first pair of capture SRAMs.

The narrowed cells fill 51% of the free area at placement, against a
target density of 0.55, so the placer had almost no room to cluster and
spread every unit evenly, the channel included. Cell density in the channel
west of x 1,700 um rose from 0.51 to 0.55 on the full outline to 0.53 to
0.67, and the estimator's correlator cells sat in it: 541 nets crossed the
channel mouth (x 967 um), against 383 on the full outline, 224 of them
driven by slew buffers that repair added on the stretched nets.

The fix caps the channel's density at 40% with a soft blockage over the
capture array's span (``flow/channel_density.tcl``, narrowed floorplan
only), places the narrowed revision at 0.60, and lets its placer swell
cells where its global routes crowd (``-routability_driven``). The cap
alone moved the overflow to the west halo of the upper-left capture SRAM,
where the displaced cells piled up; at 0.60 the west units hold them. On
the full outline the same cap pushed cells into the north strip and left
702 edges over, so the full outline keeps its settings.

=================================  ==========  ==========  ==========
Narrowed revision, global route    R05         before fix  R06
=================================  ==========  ==========  ==========
Gcell edges over adjusted capacity 455         1,568       2
Tracks over adjusted capacity      -           5,926       2
Setup WNS, slow (ns)               +0.136      +0.262      +0.761
Hold WNS, fast (ns)                +0.150      +0.151      +0.151
Utilization                        -           53.0%       51.8%
=================================  ==========  ==========  ==========

The place stage drops the cap once global placement is done, because DEF
cannot carry a blockage that is both soft and partial. The two remaining
edges are each one track over, one at the south-west corner of the
upper-left capture SRAM (x 966 um, y 587 um) and one in the MAC cluster
(x 759 um, y 145 um). In trials of the fix the remaining edges lay mostly
in gcell columns that hold a met4 strap and its via stacks, where the west
units' wires converge on the channel mouth. Placement seeds 1 to 3 left 1
to 3 such edges, and without the routability spreading, caps of 35%, 40%
and 45% left 2 to 10. Three times the router's passes left them in place,
an annealing pass after legalization left more, and padding the cells
around each edge for three rounds only moved them.
The residue therefore stays open with 2 edges of one track, against 455 at R05.
Detailed routing cleared them with no violation.

Surviving mutant
----------------

The one mutant that survived the general draw at R04 was number 19:

.. code-block:: text

   survivor 19 (all): rtl/gfc_clock_gate.sv:12: u_estimator.u_datapath_gate.enable
   stuck at 1 at pin GATE of u_estimator.u_datapath_gate.u_gate

The estimator's datapath clock then runs while the estimator is idle. Most
registers on that clock are reloaded or overwritten before they are read,
but the PN generators advance on ``word_valid``, which runs on the free
clock for five cycles after a buffer pass is cut off. A capture that starts
within four cycles of such a cut steps the new header's PN phase on the
mutant and holds it on the design. An oscillation mute followed one or two
cycles later by a STATUS.MUTE clear, and then a frame start, reaches that
case with legal inputs, and the specification requires that frame to be
captured and estimated.

The test ``mute_pulse`` drives that sequence and checks every output sample
and register read against the model. It fails on a hand-made copy of the
mutant and passes on the design in both simulators. The bench had reached
its twelve runs, so ``mute_pulse`` runs after ``clip_mute`` in one run. The
mutant check of this run caught 30 of 30 in the general draw and 20 of 20
in control logic.

The random generator of the bench is the same in every simulator, as its
comment says, but a call with two draws as arguments
(``push_sample(random_range(), random_range())``) takes them in a different
order in the two simulators, so their stimulus differs. Every run passes
in sign-off's simulator, ``clip_mute`` and ``mute_pulse`` passed in both,
and the other runs were not repeated in the second simulator for this
record.

West-pin hold
-------------

The fast timing view, written without input drivers, had its worst hold at
the west pins: +0.005 ns on the full outline (``smp_in_i[10]``) and
-0.009 ns on the narrowed one. The input paths have over 3.4 ns of setup
slack against the 4.4 ns budget, so hold delay at the input registers costs
nothing that matters. Timing repair now sees the sample inputs' minimum
input delay 150 ps lower (``flow/input_hold.tcl``) and sizes the port
buffers into delay cells. The narrowed revision takes its repair and hold
buffers out of the frozen netlist and repairs again with the same stage
scripts, so it carries the margin too, and no scripted stage on the routed
database was needed.

========================================  =============  =============
West pins                                 Before         R06
========================================  =============  =============
Hold with buf_2, full, ff_n40C_1v95       +0.133 ns      +0.303 ns
Input setup, full, ss_100C_1v60           +3.701 ns      +3.410 ns
Hold without driver, full, fast view      +0.005 ns      +0.198 ns
Hold without driver, narrowed, fast view  -0.009 ns      +0.214 ns
========================================  =============  =============

The hold figures with ``buf_2`` are from the flow constraints on the final
layout, the others from the timing view sessions. The worst hold of the
fast view without drivers is now at ``scan_in[6]``: +0.107 ns on the full
outline and +0.022 ns on the narrowed one. The scan inputs got no extra
margin, and the integration notes ask for a driver no faster than
``buf_2`` in test.

Sign-off
--------

Both whole sign-off runs passed every check and wrote their rows to
``runs/signoff.csv``. The full outline's die area, 2,835,683 um2, meets the
locked goal of at most 2,836,000 um2, and the narrowed die is 2,488.14 x
1,082.56 um. The last lines of each report:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1097 s
   PASS  rtl          7 of 7 items passed, 1161 s
   PASS  drc          3 of 3 items passed, 1642 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS gfc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  frozen       5 of 5 items passed, 290 s
           note: pins: frozen.except allows 45 changes
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS gfc_narrow: 30 passed; not applicable: rebuilt, levels, faults, record

The mutant check caught 30 of 30 in the general draw and 20 of 20 in
control logic in both runs.

The main figures against R04 and R05 are listed below. The record check
allows a slack to move by 2% of the period, 0.220 ns.

=========================================  =========  =========  =========  =========
Figure                                     R04 full   R06 full   R05 narr.  R06 narr.
=========================================  =========  =========  =========  =========
Setup slack, ss_100C_1v60 (ns)             +0.816     +0.666     +0.443     +0.929
Hold slack, ff_n40C_1v95 (ns)              +0.122     +0.119     +0.131     +0.133
Shift setup slack, ss_100C_1v60 (ns)       +1.668     +1.719     +1.457     +2.017
Placed cells                               38,106     38,113     37,295     37,247
Cell area (um2)                            441,649    436,061    435,613    437,719
Power at the workload (mW)                 80.14      79.95      81.36      81.09
Static IR drop                             0.289%     0.288%     0.310%     0.324%
Port-register skew (ns)                    0.210      0.205      0.110      0.071
Die area (um2)                             2,835,683  2,835,683  2,693,561  2,693,561
=========================================  =========  =========  =========  =========

The full outline's setup slack fell by 0.150 ns, within the record check.
Its worst path is now the estimator's PN bit into a correlator's carry
chain, launched on the gated datapath branch 0.39 ns later than its
capture register is clocked:

.. code-block:: text

   Startpoint: u_estimator.u_pn_gen.delayed_plus[18]$_DFFE_PP_
   Endpoint:   u_estimator.g_tap[18].u_correlator.carry_q$_DFF_P_
     4.209  clock arrival at the launch register, through u_datapath_gate
     1.023  delayed_plus[18]/Q, fanout 8 at 161 fF, then seven full-adder carries
    13.637  data arrival time
    14.303  data required time (capture clock 3.820 ns after the edge)
     0.666  slack (MET)

The sample-input margin changed what repair did behind the clock tree, and
that path came out 0.15 ns closer than before. The narrowed revision's
setup slack rose by 0.486 ns, beyond what the record check allows. Its
placement is new (0.60, the channel cap and the routability spreading),
its clk_smp tree came out with 624 buffers in 11 levels and 43 ps of skew
against 603 buffers and 83 ps in R05, and repair had more room, so its
worst path met with more slack. Both revisions were therefore recorded
anew with ``--record``.

Against the frozen netlist, sign-off's frozen check counts 1,219 cells
added, 2,117 removed and 3,525 resized in the narrowed revision. It counts
by instance name, and new cells reuse the names of removed ones.
``make check-pins`` reports::

    check_pins: west 28, east 28 and south 22 pins identical, north 45 moved 57.12 um in order

Not run in R06: the release bars (``--release``), which R07 runs on a clean
checkout, and DRC inside the SRAMs, which the kit ships as black boxes.
