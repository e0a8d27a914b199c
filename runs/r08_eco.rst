.. ===========================================================================
.. r08_eco.rst : residual alarm ECO on both revisions of release 1.0
.. ===========================================================================

R08: residual alarm ECO
=======================

Release 1.1 adds the residual alarm to the routed release 1.0 layouts of
both revisions (``doc/floorplan.rst`` section 11). The runs below were made
from the working tree at the commits named, on one machine, with the
release 1.0 layouts rebuilt by make from ``rtl/`` and the unchanged stages.

Release 1.0 rebuilt
-------------------

Both 1.0 layouts were built again from this checkout, once with 8 and once
with 6 layout threads, and each time their DEFs were those of R07:

.. code-block:: text

   87f59f92509cd2c98fb16fac689e327a071eee5d127954bb03f0d2d2dafbc1a7  build/gfc/full/final/gfc.def
   8fe5f0eb811c81322808389ad9b78f73d0ad242fa685593f1e7a73ee99c55973  build/gfc/narrow/final/gfc.def

``make check-release-1.0`` compares them with ``eco/release-1.0.sha256``,
and ``make check-release-1.0-fails`` shows that it fails on a DEF with one
byte added.

ECO
---

The stage takes about 20 seconds a revision, detailed routing included,
and the final stage another minute. Its report on the final version:

=========================  ========  ========
Figure                     Full      Narrowed
=========================  ========  ========
Cells added                120       120
of which repair buffers    9         9
Flip-flops added           19        19
Spliced D pins             17        17
1.0 cells moved, resized   0, 0      0, 0
Nets routed again          106       108
DRC, antenna violations    0, 0      0, 0
=========================  ========  ========

Both revisions stitched the new flip-flops before the same seven links,
two or three a chain, which leaves the ``clk_smp`` chains at 921, 921, 920,
920, 920, 920 and 920 flip-flops (``doc/eco/scan_links_*.tcl``).

The first versions of the stage stopped or were mended before any sign-off:
the chain trace ended at the first inverter pair and hold buffer on a scan
path, the new cells' supply pins were on no net until ``global_connect``,
and repair could not buffer the new flip-flops' Q nets, which the
dont-touch list held by mistake.

Clock slew
----------

The first whole sign-off of the full outline passed every check but the
record, which had no row yet. The narrowed revision then failed the clock
slew limit at the typical corner, since each new flip-flop had taken the
leaf of its nearest register-file neighbour, and several leaves' wires grew
towards the new cells. Three rules were tried with ``signoff --only
clocks``:

==========================================  ====================================
Leaf of each new flip-flop                  Worst clock slew at tt_025C_1v80
==========================================  ====================================
Nearest neighbour's leaf                    narrowed 165.5 ps (19 pins over 150)
Same, at most two new sinks a leaf          narrowed 157.2 ps (14 pins)
Least-loaded leaf within 50 um              narrowed 173.8 ps, full 167.5 ps
Leaf with the nearest buffer, two at most   both within 150 ps (passed)
==========================================  ====================================

The slew is set by the wire from the leaf buffer to the new pins, not by
the count of sinks, so the last rule, which keeps that wire shortest, was
taken.

Sign-off
--------

With the last rule, both revisions passed a whole run at commit 227c8e6,
the two runs side by side with 7 jobs each, recorded with ``--record``
into ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS gfc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS gfc_narrow_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The record check is not applicable in a run that records. The main
figures against release 1.0 (R07) are listed below.

=========================================  =========  =========  =========  =========
Figure                                     1.0 full   1.1 full   1.0 narr.  1.1 narr.
=========================================  =========  =========  =========  =========
Setup slack, ss_100C_1v60 (ns)             +0.666     +0.504     +0.929     +0.929
Hold slack, ff_n40C_1v95 (ns)              +0.119     +0.119     +0.133     +0.122
Shift setup slack, ss_100C_1v60 (ns)       +1.719     +0.504     +2.017     +0.949
Placed cells                               38,113     38,233     37,247     37,367
Clock slew at tt_025C_1v80 (ps)            -          147.9      -          129.3
Power at the workload (mW)                 79.95      80.08      81.09      81.22
Static IR drop                             0.288%     0.289%     0.324%     0.324%
Port-register skew (ns)                    0.205      0.203      0.071      0.078
Cells added, removed, resized, moved       -          120/0/0/0  -          120/0/0/0
Nets with other wires (sign-off)           -          373        -          412
=========================================  =========  =========  =========  =========

The full outline's worst setup path now runs from
``u_bridge.transfer_address[7]`` through the read multiplexer and the new
gate ``eco_alarm_100`` into ``u_bridge.read_hold[9]``, under the register
crossing's 10 ns maximum delay, which holds in both modes:

.. code-block:: text

   Startpoint: u_bridge.transfer_address[7]$_DFFE_PP_ (clocked by clk_reg)
   Endpoint: u_bridge.read_hold[9]$_DFFE_PP_ (clocked by clk_smp)
   Path Group: path delay
       1   16.7715    0.1669    0.5689    9.0335 v eco_alarm_100/X (sky130_fd_sc_hd__a21o_1)
                                         9.0349   data arrival time
                                         9.5390   data required time
                                         0.5041   slack (MET)

Bench, coverage, mutants and gatesim ran with the bench patch that also
cuts ``RES_LIMIT`` writes by each reset (commit 12b4105): 16 of 16 bench
items, lines and branches at 100%, 30 of 30 and 20 of 20 mutants caught.

Project checks
--------------

The project's checks ran on the layouts of the first ECO version, whose
leaves were those of the nearest neighbours (the placement and logic of
the final version are the same; its clock connections and repair buffers
differ), and passed:

.. code-block:: text

   SCAN-SHIFT PASS: 8 chains, 24048 bits checked, no mismatch and no X        (both revisions)
   scan: clk_smp chains 920 to 921 flip-flops, spread 1
   check-reset-x (eco_full): passes after reset and fails without one         (and eco_narrow)
   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0 (full)
   check_floorplan: every check passed on build/gfc-eco/narrow/final/gfc.def  (and full)
   check_pins: west 28, east 28 and south 22 pins identical, north 45 moved 57.12 um in order
   PASS  timing     gfc_func.sdc: worst setup 0.2783 ns at ss_100C_1v60 and hold 0.1354 ns at ff_n40C_1v95, ... (full view check)
   check-eco-bench-fails: the residual alarm test fails on the release 1.0 RTL, as it must

The project's equivalence check of the narrowed netlist was not run on
that version. ``make signoff`` runs every project check on both revisions
of the final version (R09).

Bench weak points
-----------------

The bench's author lists these for ``res_alarm``: its cycle checks assume
that a transfer lands a fixed number of ``clk_smp`` edges after the first
``clk_smp`` edge that follows the ``clk_reg`` edge that takes the request
(request edges within 1 ns of a ``clk_smp`` edge are skipped); the
interrupt is not checked to the cycle, since ``reg_irq`` passes a
synchronizer; a limit raised exactly at the loading edge, the contents of a
window that restarts on its last sample, and other seeds and clock phases
are not tested.

Other findings
--------------

* ``[frozen]`` with ``clock_tree`` kept failed on the 19 new flip-flops as
  added sinks, as expected; they are listed under ``except``. Placement
  passed with the fill cells taken out and put back, since those keep their
  names by place.
* The layers item of ``flow/check_floorplan.tcl`` compared routing levels
  with 4, which is met3 in this technology LEF (li1 is level 1). It had
  only been run on placed DEFs, which carry no signal wires, and failed on
  the first routed DEF for wires on met4. It now compares with met4's level.
* The worst setup path of release 1.1 runs from ``u_bridge.transfer_address``
  through the read multiplexer and the new OR gate into
  ``u_bridge.read_hold``, under the register crossing's 10 ns maximum
  delay, in both modes.
