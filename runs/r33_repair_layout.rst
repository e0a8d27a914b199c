.. ===========================================================================
.. r33_repair_layout.rst : release 2.1.1 layout trials
.. ===========================================================================

=====================================
R33: the layout of release 2.1.1
=====================================

1. Why a new layout
===================

Release 2.1.1 carries two RTL repairs and one constraint change:

- The mode-3 PN generator steps GB 20600-2006's PN511
  (1 + x^2 + x^7 + x^8 + x^9) in place of 1 + x^4 + x^9 (commit 7865824).
- The register port's transfer control on ``clk_reg`` is reset by either
  domain's reset through a synchronizer of its own (commit f52c9bb).
- The SRAM address and mask pins are held to 0.5 ns (commit 70b8efc).

The netlist (a4b102294e9b, against release 2.0's 2c65778a9f8a) gains two
flip-flops and a few gates, but placement starts anew from it, so every
figure of release 2.1's layout moves. Each trial below ran ``make final
RELEASE=2.1`` with 8 threads from the floorplan on, in a working copy of
its own, and is judged by the final stage's reports, ``make
clock-tree-report`` and ``signoff run signoff/gfc_2k_clock.toml --only
clocks,slack,electrical``.

2. Trials
=========

Skew is the project's register skew (flip-flops and the three SRAM clock
pins) and sign-off's ``clock_skew_ns`` (flip-flops only); setup is
sign-off's at ss_100C_1v60; overflow is the global route's edges over the
adjusted capacity.

=====  ============================================  ======  =============  ======  ======  ====  ======
Trial  Change                                        Mean    Skew (ns),     Setup   Hold    Ovfl  Cells
                                                     (ns)    project /      (ns)    (ns)
                                                             sign-off
=====  ============================================  ======  =============  ======  ======  ====  ======
L1     release 2.1's flow                            3.341   0.260 / 0.256  +0.498  +0.050  10    35,137
A      no balancing on the first global routes       3.362   0.260 / 0.195  +0.665  +0.046  17    35,091
B      L1 with release 2.0's clock ECO after         -       -              -       -       10    -
       routing, hold to 0.05 ns
D      A with setup repaired to a 1.0 ns margin      3.329   0.244 / 0.214  +1.314  +0.050  12    35,230
=====  ============================================  ======  =============  ======  ======  ====  ======

L1 missed release 2.1's skew and setup targets. The balancing on the
first global routes found the registers 3.275 to 3.518 ns at ss and put
44 delay buffers (``clkbuf_1``) in front of the early branches. On the
extracted wires those branches came out latest: the five latest
flip-flops, in lane 3 at 3.495 ns, hang below ``clkdelay_403512``, and
the worst setup path, from ``g_lane[0].u_lane.sum_i[12]`` to
``u_canceller.echo_sum_i[16]``, launched at 3.666 ns behind
``clkdelay_153487`` (0.296 ns) and captured at 3.158 ns. Release 2.1's
tree had needed no such buffer (R27, F19 against F16).

Trial A drops the balancing. The flip-flops came within 0.211 ns, but
the SRAM clock pins arrive up to 3.533 ns, so the register skew stayed at
0.260 ns, and setup rose only to +0.665 ns. At sign-off 145 endpoints lay
below release 2.0.1's +1.155 ns, 111 of them in the estimator's
correlators, with the lanes, canceller, monitor and output stage behind.
With zero skew the worst path would still have had about 0.98 ns: the
new placement's data paths are longer, and release 2.1's +1.277 ns had
also rested on the skew across its worst path.

Trial B ran release 2.0's clock ECO on L1's routed layout. Its passes read
an extracted skew of 0.259, 0.251 and 0.252 ns, so it was stopped before
its antenna and final stages. A trial C, B's ECO on trial A, was stopped
unjudged once D had met every target.

Trial D keeps A and has the repair on the tree and global-route stages
aim at 1.0 ns of setup slack (``repair_setup_margin``, release 2.1 only).
That took 139 cells and gave +1.314 ns at sign-off, and the tree came out
within 0.244 ns (register skew) and 0.214 ns (sign-off), with a mean of
3.329 ns. It is release 2.1.1's flow (commit 02a92e6), and ``make final
RELEASE=2.1`` in the main checkout built the same final DEF,
60c6fb5bf946.

Global routing left 10, 17 and 12 edges over on L1, A and D, one track
each, where release 2.1 left 4. No trial aimed at them; they stay open
(``signoff/pending``, ``grt_overflow_2k_clock``).

3. The SRAM pins' 0.5 ns
========================

A pin-level limit in the constraints stops sign-off's timer. With
``set_max_transition 0.5`` on the 64 address and mask pins in an added
SDC file, ``--only electrical`` on L1 gave:

.. code-block:: text

   ERROR electrical   0 of 1 items passed, 113 s
           error run: openroad exited with 1: Error: build/pinslew/pin_slew.sdc:1: unsupported object type Pin.

The layout timer refuses a pin, an instance and a library pin as well
(``STA-0100``), so the limit is held by ``make check-macro-slew``, which
reads each corner's extracted wires (``flow/macro_slew.tcl``). On D:

========  ====  =========  ========================================
Corner    Pins  Worst      Pin
========  ====  =========  ========================================
ss        64    0.325 ns   ``u_capture.g_macro[1].u_sram.u_macro/wmask0[2]``
tt        64    0.193 ns   the same
ff        64    0.138 ns   the same
========  ====  =========  ========================================

4. The bench on the old generator
=================================

With the lock's reference model of GB 20600-2006's PN945 generator, the
bench's four runs with PN945 headers were run through ``signoff run
signoff/gfc_2k.toml --only bench`` on a copy of commit f52c9bb whose PN
generator was put back to 1 + x^4 + x^9. All four failed on mode-3
output samples, and the same runs pass on the repaired RTL (the sign-off
bench of R34):

.. code-block:: text

   FAIL  bench        0 of 4 items passed, 1154 s
     fail run/test=workload: ... cycle 16019: sample 2654: output (136, -785, fs 0, mode 3), expected (162, -622, fs 0, mode 3)
     fail run/test=pn_phase: ... cycle 34846: sample 5771: output (187, 368, fs 0, mode 3), expected (183, 393, fs 0, mode 3)
     fail run/test=long_delay,res_mute_edges: ... cycle 17339: sample 2874: output (651, -404, fs 0, mode 3), expected (707, -470, fs 0, mode 3)
     fail run/test=bandlimited: ... cycle 25379: sample 4214: output (-636, 5, fs 0, mode 3), expected (-632, 1, fs 0, mode 3)

5. Not checked
==============

The trials were not signed off whole, and power was not read on them; D
is signed off in R34 (``r34_repair_signoff.rst``).
