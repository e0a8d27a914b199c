.. ===========================================================================
.. r11_gating.rst : clock gates of release 1.2, synthesis to the tree
.. ===========================================================================

==================================================
R11: clock gates of release 1.2, synthesis to tree
==================================================

1. Change
=========

The RTL of release 1.2 puts 121 clock gates in front of 3,061 flip-flops and
the seven SRAM clocks (``plan.rst`` section 8.1), beside the two gates of
release 1.0. The load condition left the data path wherever no crossing
needs it, so the enable multiplexers of the tap banks, the transmit line,
the monitor, the canceller and the output stage went with it.

==========================  ==========  ==========
Synthesis                   1.1 (R09)   1.2 (R11)
==========================  ==========  ==========
Cells                       33,967      31,243
Registers                   6,493       6,493
Clock gates                 2           123
Slack estimate at 11.022    +0.13 ns    +0.04 ns
==========================  ==========  ==========

2. Bench in the sign-off simulator
==================================

The twelve bench runs passed in the project's simulator on the first RTL,
but all twelve failed in the sign-off command's bench, which runs them in
Verilator. The register reads right after reset returned zero:

.. code-block:: text

   ERROR 642000 cycle 58: read of 0x01 gave 0000, model 0023
   ERROR 1282000 cycle 116: read of 0x05 gave 0000, model 0004

The resets are asserted from time zero, so the simulator sees no falling
edge on them, and an ``always_ff`` block with an asynchronous reset runs
only on an edge of its clock or reset. With a free clock the reset was
applied at the first clock edge. Behind a closed gate there is no such
edge, so the gated registers kept their start values. The gate now stays
open while its domain's reset is asserted (``gfc_clock_gate``), which costs
one OR gate a gate and changes nothing after the reset. All sixteen bench
items then passed, and coverage stayed at 100% of lines and branches.

3. Power before routing
=======================

``make power-estimate`` on the first gated tree of the full outline, with
the activity of a sign-off workload run of the same netlist and wires
estimated from the placement, read:

=================  ============
Class              Power (mW)
=================  ============
Flip-flops         9.81
Clock gates        0.37
Clock tree         5.44
SRAM pins          1.35
Other cells        11.59
SRAMs assumed      28.00
Block              56.57
=================  ============

Against release 1.1's routed 22.1 mW of flip-flops, 10.4 mW of tree and
4.3 mW of SRAM pins, the gates take about 21 mW off the estimate. The
estimate reads less than a routed layout, so the routed figure of the
sign-off is the one that counts.

Outline of these runs
---------------------

The release 1.2 runs of this record (those on the gated netlist) had a die
of 2,468.82 x 1,128.80 um, not the 2,488.14 x 1,139.68 um of release 1.0:
the floorplan still sized the outline from the netlist at 41%, and the gated
netlist is smaller. The floorplan now keeps the outline of RTL freeze
(commit 5efeb49), and the figures of the release runs are those of the
frozen outline. The trials here compare settings on one outline, so their
order holds, but their figures are not those of the release.
