.. ===========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ===========================================================================

=====================
Design review results
=====================

1. Scope
========

The plan was reviewed against the requirements before design work, by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each finding below gives the failing case, its severity,
the fix that the specification now carries, and the test or run that covers
it. A second round on the same plan added the cases R2-1 to R2-5.

Cases that were worked and held: the area and outline arithmetic (1.410,
1.813 and 2.837 mm2, 2,498 x 1,136 um, a 59 um strip, 47.8% narrowed), the pin
counts per edge, the port budgets, the shortest bulk delay of 4 samples,
*D* = 255 against the 256-word history, the two-entry echo register with
gaps, the S6 to S7 transport, the met5 IR estimate, and the cyclic protection
for *T* up to 30.

2. Findings
===========

The findings and their cover are listed below. A bench run is named by its
``+test`` argument (``tb/gfc_tb.sv``). The cover column states what exists now;
an entry marked *open* has no test or run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The correlation of a tap is about *G c0* times its error, so a plain
       update turns the error by the donor phase and runs away at 90 and 180
       degrees.
     - serious
     - Lag-0 reference correlator; correction times conj(*G c0*),
       normalised by its leading one, then scaled by the step size.
     - ``workload`` (donor phase 0, 90, 180, 270 degrees per header)
   * - DR-2
     - With one fixed PN start state, a phase-shifted header puts the echo
       outside the taps or updates the wrong ones.
     - serious
     - Double-buffered start state ``PN_NEXT``, taken at the frame start.
     - ``pn_phase``
   * - DR-3
     - The history SRAM holds power-up or pre-reset contents for up to
       *D* + *T* - 1 samples after a reset.
     - serious
     - Fill count forces history data to zero until filled; transmit line
       and echo register are reset.
     - ``reset_smp``; four-state reset check (``make check-reset-x``);
       gate simulation from random starts in sign-off
   * - DR-4
     - A reset of one domain alone tears a register transfer or returns data
       from logic in reset.
     - serious
     - Only request and acknowledge reset, on ``clk_reg`` by either reset
       through a synchronizer of their own, so that no ``reg_ack`` comes
       while ``rst_smp_n`` is low and a transfer that it cuts is carried
       out once after the release; held address and data; no new request
       until the acknowledge reads 0.
     - ``reset_smp``, ``reset_reg`` (mid-transfer, first-cycle access);
       ``make check-bridge-reset`` (``rst_smp_n`` across a write's and a
       read's handshake)
   * - DR-5
     - A load or update between the two 16-bit halves of a tap write leaves
       a torn tap.
     - serious
     - Staged I half, Q write commits 32 bits; host writes only under
       ``HOLD``.
     - ``taps``
   * - DR-6
     - The PN945 window with the largest lag overflowed the 2,048-word
       buffer.
     - serious
     - Capture only the correlation window (at most 1,190 words).
     - ``long_delay`` (PN945 at *D* = 255)
   * - DR-7
     - Four full products in S3 take 11.29 ns against 11.02 ns.
     - serious
     - S3 ends in carry-save registers; S4 combines and adds.
     - placed and routed timing at ss_100C_1v60 with the S3/S4 path
       report (runs R02 and R03)
   * - DR-8
     - Fenced regions reach 71% while the channel stays empty.
     - serious
     - Regions are neighbourhoods; uniform density; channel takes the
       monitor, capture writer, read registers, S6 and S7.
     - density and congestion maps at placement, both outlines
       (``doc/images``)
   * - DR-9
     - A chip-spaced correlator window leaves half the taps without update.
     - minor
     - Sample-spaced window, each chip held for two samples.
     - ``single_tap`` (taps 0, 1 and *T* - 1)
   * - DR-10
     - The 13-bit residual does not fit the 12-bit capture word.
     - minor
     - Store each component shifted right by one bit.
     - ``single_tap`` (large echo)
   * - DR-11
     - 200 um of read-data wire exceeds the 27.6 fF that ``dout0`` allows.
     - minor
     - Read-data registers within 100 um of the pins.
     - electrical check of sign-off (run R04)
   * - DR-12
     - A bulk delay below 4 reads 256-sample-old history.
     - minor
     - Writes below 4 store 4.
     - ``registers``
   * - DR-13
     - The half-cycle read budget was stated as 5.2 ns.
     - minor
     - The budget is 4.5 ns; registers sit beside the macro.
     - slack of the read-data registers at ss_100C_1v60 (run R04)
   * - R2-1
     - A missed ``PN_NEXT`` write, a donor fade or a zero gain gives a
       lag-0 reference near the noise floor, and the ratio moves every tap
       by about 1/(8 *G*).
     - serious
     - The update and the automatic load are skipped, and
       ``STATUS.REF_INVALID`` is set, unless *M* >= 2^14 and the lag-0
       magnitude is at least one eighth of the residual level.
     - ``pn_phase`` (missed write), ``fade`` (fade and zero gain)
   * - R2-2
     - PN420 at *D* = 255: per-lag windows reach 112 samples into the
       donor's frame body, and the lag-0 window sees the previous body
       through the echo.
     - serious
     - One common window for all lags: the header's last 510 (PN420) or
       1,022 (PN945) samples, with the local PN rotated by each lag.
     - ``long_delay`` (PN420 and PN945 at *D* = 255)
   * - R2-3
     - While muted the estimator keeps adding the autocorrelation floor to
       every tap, so a late mute clear restarts the oscillation.
     - serious
     - Any capture during which the output was muted or the history forced
       to zero is discarded, and a mute cancels a pending load.
     - ``clip_mute`` (headers while muted)
   * - R2-4
     - A band-limited donor correlates with held chips at lags 4 and 5 by
       0.078 of lag 0, which the estimator learns as loop echo.
     - serious
     - The donor pulse correlation (``PULSE`` table, raised cosine with 5%
       roll-off at reset) times *c0* is subtracted at lags 4 to 19.
     - ``bandlimited`` (no leakage, *D* = 4)
   * - R2-5
     - The estimator's retry after a collision overwrote the host's tap
       write, and a hold set in mid-update left the order of the remaining
       corrections open.
     - serious
     - Setting ``HOLD`` cancels the capture, update and pending load; tap
       writes are taken only under ``HOLD``; the update reads the active
       bank, so nothing half-applied remains.
     - ``taps``

3. Release 1.1 change
=====================

The residual alarm of release 1.1 (``RES_LIMIT``, ``STATUS.RES_HIGH`` and
``IRQ_EN`` bit 6, ``plan.rst`` section 3.4) and its ECO plan were reviewed
before the RTL was written, against the requirements, the specification and
the release 1.0 RTL and netlist. The findings and their cover are listed
below. ``res_alarm`` is the bench test of the alarm, run together with
``reset_reg``. The checks named in this section ran at commit e6b26eb, where
the ECO and its configurations stand.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - With the 1.1 RTL in ``rtl/``, make no longer rebuilds the release 1.0
       database from its own RTL and scripts.
     - serious
     - ``rtl/`` and ``tb/`` stay at release 1.0. The change is a patch in
       ``eco/`` that make applies to copies, and each revision has its own
       sign-off configuration (``gfc_eco``, ``gfc_narrow_eco``).
     - ``make check-release-1.0``, ``make signoff``
   * - E-2
     - Nineteen new flip-flops in one segment leave one ``clk_smp`` chain 19
       longer than the others, against the balanced chains of the plan.
     - serious
     - The new flip-flops are shared over the seven ``clk_smp`` chains, two
       or three each, so that the chains keep 920 or 921 flip-flops.
     - ``make check-floorplan`` (``scan_chains``), ``make check-scan``
   * - E-3
     - Stitch points chosen by distance differ between the revisions, so the
       two netlists would differ in scan order.
     - serious
     - The narrowed revision's ECO takes the full outline's links and
       segment order by name. Only places, buffers and the clock, reset and
       scan-enable leaf nets may differ.
     - ECO reports of both revisions, ``make check-scan``
   * - E-4
     - A host of release 1.0 would see a read of 0x15 return 0xFFFF and
       ``IRQ_EN`` bit 6 read back, so the claim of no change was false, and
       the ``registers`` test checks both.
     - moderate
     - ``interface.rst`` section 3.2 names the two differences. The model and
       the ``registers`` test of the 1.1 bench follow them.
     - ``registers``
   * - E-5
     - The specification timed the alarm from the window's end, which no
       port shows.
     - moderate
     - ``plan.rst`` section 3.4 gives the load at 8 cycles and the alarm at
       9 cycles after the edge that takes in the window's last sample, and
       the requests that meet are stated against that edge.
     - ``res_alarm`` (edge search of the ``PWR_RES`` and ``STATUS`` reads)
   * - E-6
     - A clear that wins against the alarm in the same cycle looks like a
       clear one cycle later, so a mutant of the priority could survive.
     - moderate
     - The bench lands timed transfers across the alarm edge and searches
       for the edge at which the clear stops winning.
     - ``res_alarm``; no assertion was added to the RTL
   * - E-7
     - The edit slows paths of release 1.0 too (the read data passes one
       more gate), and a new flip-flop fed straight from ``window_done`` on
       another clock leaf risks hold.
     - moderate
     - ``power_loaded`` takes the clock leaf of ``window_done``. Repair runs
       at the slow and fast corners with scan enable free, on the new and
       touched nets, and sign-off times every path of both revisions.
     - sign-off ``slack`` and ``electrical`` of both revisions
   * - E-8
     - Removing fill could fail the ``[frozen]`` placement check, and
       dropping ``clock_tree`` would hide a rebuilt tree.
     - moderate
     - ``clock_tree`` is kept with the 19 new flip-flops excepted. Fill is
       put back with the names that its places give.
     - sign-off ``frozen``
   * - E-9
     - Patch cells and nets synthesized alone carry names that release 1.0
       uses too, and hand-made register names would not pair in the
       equivalence checks.
     - moderate
     - The flip-flops and their Q nets take the names that synthesis of the
       1.1 RTL gives. Patch cells and nets are prefixed, and the ECO stops on
       a name that the layout holds already.
     - sign-off ``equiv`` and ``rtl``
   * - E-10
     - ``RES_LIMIT`` across a reset of either domain, and a write cut by a
       reset, are not tested.
     - moderate
     - ``res_alarm`` cuts ``RES_LIMIT`` writes with ``rst_reg_n`` alone,
       which must land whole or not at all and leave ``RES_HIGH`` and the
       interrupt as they were, and then resets the ``clk_smp`` domain alone,
       which must return the limit to 0xFFFF.
     - ``res_alarm``; the four-state reset check runs on both 1.1 netlists
   * - E-11
     - The cases that tell the design from a near miss: equal and one above
       the limit, a saturated ``PWR_RES`` at the reset limit, a limit lowered
       below a stale ``PWR_RES``, a mute clear inside and after a window,
       and the interrupt on and off.
     - moderate
     - Each is a step of ``res_alarm``.
     - ``res_alarm``, coverage, mutants
   * - E-12
     - The alarm during the oscillation mute was not specified.
     - minor
     - ``plan.rst`` section 3.4 states that it is evaluated whether or not
       the output is muted.
     - ``res_alarm`` (a window that ends muted, then mute clears)

4. Release 1.2 clock gating
===========================

The clock gates of release 1.2 and the gated SRAM clocks (``plan.rst``
sections 7 and 8.1) were reviewed before the RTL was changed, against the
requirements, the specification and the release 1.1 RTL and constraints. The
review worked the cases by hand; nothing was simulated or timed for it. The
findings and their cover are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - A valid flag behind its stage's gate is never loaded back to 0, so
       ``smp_out_valid`` sticks at 1 four cycles after the first sample,
       the history is rewritten in every cycle and the clip count runs. The
       same holds for ``window_done`` and ``power_loaded``, after which
       ``RES_HIGH`` would be compared in every cycle.
     - serious
     - A register that must load in every cycle to fall again stays on the
       free clock: the valid flags, ``window_done``, ``power_loaded``,
       ``load_done``, ``request``, ``request_write`` and ``read_pending``.
       The output stage's gated data are 283 bits of S3 to S6.
     - every bench run, which checks each output sample and the alarm
   * - G-2
     - With ``request`` behind a gate enabled by itself, the transmit
       history never reads or writes. Enabled by the acceptance instead, it
       sticks at 1 and the macro is clocked in every cycle.
     - serious
     - ``request``, ``request_write`` and ``read_pending`` stay free. Only
       ``request_address`` (by acceptance or S4 valid) and the read
       register (by ``read_pending``) are gated.
     - bench echo runs (``single_tap``, ``long_delay``, ``workload``)
   * - G-3
     - A gate of drive 1 driving 32 flip-flops directly has a slew of about
       0.76 ns at the typical corner, against the 150 ps clock slew limit.
     - moderate
     - The gates are nodes of the clock tree. The tree builder buffers the
       branch behind each gate and balances the gated branches against the
       free ones, and repair may size the gate.
     - sign-off ``clocks`` and ``electrical``; the clock-tree report of each
       revision
   * - G-4
     - The output register behind a gate would reach its clock one gate
       delay after the other port registers, beyond the 300 ps port skew,
       and lose that delay from the 5.69 ns output budget.
     - moderate
     - The output register (``smp_out_*``, 27 flip-flops) stays on the free
       clock, as do the S1 input registers.
     - sign-off ``clocks`` (port skew) at both corners
   * - G-5
     - The plan's counts did not match the RTL (register file 368 bits
       behind 26 gates, monitor 161 bits).
     - minor
     - ``plan.rst`` section 8.1 was recounted from the RTL, with each
       group's enable.
     - gate and flip-flop counts of the synthesized netlist
       (``runs/r11_gating.rst``)
   * - G-6
     - The enables of the register file's and the tap banks' host gates
       are decoded from ``u_bridge.transfer_*``, registers of ``clk_reg``,
       not of ``clk_smp``. They are safe only because the synchronized
       strobe qualifies them.
     - minor
     - ``plan.rst`` section 8.1 says so. The crossing bound of 10 ns from
       the transfer fields to ``clk_smp`` reaches the gates' enable pins.
     - sign-off ``constrained`` and ``crossings``
   * - G-7
     - A register-file gate whose enable sticks at 1 behaves as the design,
       because the write still selects the data, so such a mutant cannot be
       killed by any bench.
     - moderate (test gap)
     - The data-path condition stays for the qualified crossing. A
       surviving mutant of a gate enable that only power can see is listed
       in ``tb/pending`` with that reason. The banks whose data path lost
       the condition (tap banks, transmit line, output stage, monitor,
       canceller) show a stuck gate in the bench.
     - sign-off ``mutants`` (none survived in R14, R15 and R16); workload
       ``power_mw``; ``coverage`` shows the 11 write conditions never
       false (97.0% of branches)

The review also worked these cases and found them sound: scan shift and
capture through gated registers, the SRAMs in shift, a reset of either
domain while a gate is closed, four-state enables after reset, the transfer
fields and ``read_hold`` across the crossing, the capture buffers'
half-cycle read (4.62 ns of budget, 4.2 ns with 0.39 ns of uncompensated
gate delay), the transmit history's read and write, the capture bank gates
in series behind the capture gate, the tap swap with host, pending and
estimator loads in one cycle, the readers of S5, the monitor's operand
registers, and the 7-cycle latency.

5. Release 1.3 metal-only change
================================

The specification of ``CTRL.RES_MUTE`` (``plan.rst`` section 3.5,
``interface.rst`` sections 3.2, 4 and 5) and the spare plan
(``floorplan.rst`` section 14) of commit fc11081 were reviewed against the
requirements, the release 1.2 RTL, constraints and both routed 1.2
netlists, before the ECO stage was committed. The review traced the
netlists by hand; it simulated and timed nothing. The findings and their
cover are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - The locked bench's ``registers`` run writes 0xFFFF to ``CTRL`` and
       its model expects 0x007F back, while the 1.3 RTL returns 0x00FF; the
       model's mute knows nothing of ``RES_MUTE``, so no new request pair
       of ``interface.rst`` section 4 is checked.
     - high
     - ``eco/tb.patch`` gives the model ``RES_MUTE`` (bit 7, its reset, the
       alarm mute and the restart term) and adds runs of the change.
     - sign-off ``bench``, ``coverage`` and ``mutants`` of ``gfc_metal``
       and ``gfc_narrow_metal``; ``make check-eco-bench-fails``
   * - M-2
     - With ``RES_MUTE`` at 1 and the taps still bad, a clear of ``MUTE``
       restarts the window, which is over the limit again 1,024 samples
       and 9 cycles later. No capture and load (at least 1,523 samples)
       fits in between, so each clear gives 68 us of the failing output
       and no update. A clear 1 to 8 cycles after a window's last sample
       is undone by that window's alarm.
     - medium
     - The recovery sequence and both cases are specified
       (``interface.rst`` sections 3.2 and 4): clear ``RES_MUTE`` or load
       known taps under ``HOLD`` first.
     - ``res_mute_recover`` (``eco/tb.patch``, in the ``registers`` run):
       with the taps at zero it sees a ``MUTE`` clear alone undone by the
       restarted window's alarm and its capture discarded, then
       ``RES_MUTE`` and ``MUTE`` cleared, the output restored at the next
       sample and the next header loaded within 4,096 to 8,192 cycles of
       its window, and known taps loaded under ``HOLD`` as the other way
       out. It passes on the 1.3 and 2.0 RTL and fails on the 1.2 RTL
       (``make check-eco-bench-fails``)
   * - M-3
     - The spare plan said the ``CTRL`` read select pairs with every bit of
       ``control``. Bit 2 pairs with the inverted select (``_00418_``), and
       taking that net would return ``RES_MUTE`` in bit 7 of every other
       address (``ID`` would read 0x6F44).
     - low
     - The query takes the one net that pairs with at least five of the
       seven bits and stops otherwise; the plan says so.
     - the stage's point list in ``eco.rpt``; equivalence of both 1.3
       netlists; the bench's register read-back on the RTL
   * - M-4
     - The reset reaches the register file 6.6 ns after the pin at ss, and
       the gate enable and the write mux's select are separate branches of
       the tree, so the first edge after ``rst_smp_n`` falls may still load
       ``RES_MUTE`` from the old value or write data.
     - low
     - The specification says 0 from the second edge in reset; ``MUTE``
       is reset at once, so nothing is muted meanwhile.
     - ``make check-reset-x`` on both 1.3 netlists; the bench's mid-traffic
       ``rst_smp_n`` run
   * - M-5
     - ``RES_MUTE`` is the one register of the file whose write condition
       is not in its data path, so the ``CTRL`` gate alone qualifies the
       crossing's data. A gate that opened at other writes would load bit 7
       of a ``GAIN_I`` write (0x1080) into ``RES_MUTE``.
     - low
     - ``plan.rst`` sections 3.5 and 8.1 state the exception; the sign-off
       crossing check accepts a qualifying clock gate.
     - sign-off ``crossings`` of both 1.3 revisions; ``mutants``

The review also worked these cases and found them sound: the ``CTRL`` gate
passing edges in reset in both netlists, power-up, a reset with the clock
stopped or running, the first access after each reset, a reset of
``clk_reg`` alone, ``test_mode``, the Boolean function of the spare logic
against the RTL patch and the equations of ``plan.rst`` section 3.5, every
new request pair of ``interface.rst`` section 4, the interrupt,
``reg_mute`` and the discarded capture, the scan link from ``control[0]`` to
``control[1]`` (chain 5, one clock net, in both netlists), the choice of
group 00 in both outlines, and what a host written for release 1.2 sees.

After the review, the ECO stage's first global-route estimate left the read
path into ``read_hold[7]`` with 0.09 ns of setup slack, because the planned
read mux sat on read data bit 7, 180 um from its driver. The read path was
therefore moved onto the hold term of ``read_hold[7]``'s D driver
(``floorplan.rst`` section 14.1), which leaves the read data bit as it was.
That change was reviewed again on its own, against both 1.3 netlists, with
the cones evaluated by script (address decode over all 256 addresses, the
new D against its reference in 20,000 random states a revision). Its
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-6
     - No run reads bit 7 back. With the release 1.2 bench on the 1.3
       RTL, ``registers`` writes 0xFFFF to ``CTRL``, reads 0x00FF, which is
       right, and fails against the model's 0x007F (cycle 953).
     - medium
     - The 1.3 bench reads ``CTRL`` after writes of 0x80, 0xFF and 0x23,
       reads the other registers with ``RES_MUTE`` at 1, checks that a
       write returns 0 on ``reg_rdata``, and reads 0x0023 after a
       ``clk_smp`` reset.
     - sign-off ``bench`` of ``gfc_metal`` and ``gfc_narrow_metal``
   * - M-7
     - The spare plan's query for ``perform`` described read data bit 7
       instead.
     - low
     - Reworded in ``floorplan.rst`` section 14.1.
     - reading

The review found the rewired driver to be
``perform & rd7 | (perform ? RES_MUTE : hold) & (~perform | ctrl_select)``
in both revisions, ``ctrl_select`` true at address 0x01 alone, release
1.2's read data bit 7 at 0 for that address, a write still returning 0, and
the read path's setup and hold within the estimates of the ECO stage.

The bench of release 1.3 (``eco/tb.patch``) lists these weak points of its
own: an oscillation trip in the very cycle of the alarm cannot be driven
from the ports, so only a clip on the window's last sample and on the next
one are run; the alarm's edge rests on a timed-write calibration, and
``reg_mute`` and ``reg_irq`` are held to a bound of 6 ``clk_reg`` cycles;
an alarm after the estimator's pass and before the automatic load and the
host mute together with the alarm mute are not run; and the model
discards a capture at the alarm itself, where the locked model discards
after a trip at the next sample, and no run reads ``STATUS`` in between.
The sign-off's bench runs use seed 1, so one phase of ``clk_reg`` against
``clk_smp`` (2 ns). ``make check-seeds`` runs the whole 1.3 bench with
seeds 2 to 17 as well, which set every other phase the bench can give (1
and 3 to 17 ns), in the simulator of the project's checks.

6. Release 2.0 header buffer
============================

The specification of release 2.0's header buffer (``plan.rst`` section 11)
and its floorplan plan (``floorplan.rst`` section 15) of commit c001045 were
reviewed against the requirements, the release 1.x capture, wrapper,
clock gate and estimator RTL, the macros' views and release 1.3's routed
layout, before the 2.0 RTL was written. The review worked the packing
for every word address in a model, simulated a sketch of the buffer with
the kit's 2 KB SRAM model over a window of each mode with back-to-back
reads (2,722 reads at *c* + 4, one ``clk0`` edge per selected macro per
access), ran the floorplan's rows, taps and power grid in the layout tool,
and timed the 1.3 capture port's paths in R18's layout. The findings and
their cover are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B-1
     - The top-edge grid lifts both capture macros 4.22 um above the 30 um
       margin, so the lowest row (core y 0 to 2.72 um) runs under their
       halos and the macro channel from core x 540 um to the east edge.
       Its rails reach no met4 strap (the straps stop at the halos) and no
       met5 strap (the lowest lies at die y 19.04 um): the power grid
       stops with PDN-0178 and PDN-0179. Powered, the row would also take
       port buffers and tie cells into the channels.
     - high
     - Rows below the lowest macro halo are removed before the taps, so
       the channels and the margin under the macros hold no cells
       (``floorplan.rst`` section 15.2).
     - the floorplan stage of release 2.0 in CI (power grid and supply
       gates); ``make check-floorplan RELEASE=2.0`` fails on a row or cell
       below the lowest halo
   * - B-2
     - Computing the rows, offset and macro addresses after the mux of
       the writer's and estimator's addresses puts about 2.8 ns of adders
       behind ``write_now``, which arrives from ``STATUS.MUTE`` through
       ``output_muted`` and ``capture_begin`` with 2.7 ns of slack in
       R18. The port registers would miss setup by 0.1 to 0.7 ns at
       ss_100C_1v60 before any wire.
     - medium
     - Each source computes its own rows, macro addresses and masks (the
       writer from its position, the reads from ``read_address``), and
       ``write_now`` selects between the finished results in the last
       gate. The parity of *r0* is taken without a carry as *k*\ [0]
       xor (*p* = 2), and the write rotation from the write address
       alone (``plan.rst`` section 11.3).
     - setup at the capture's port registers at placement and sign-off
       (slack, func, ss_100C_1v60)
   * - B-3
     - The power estimate of section 11.5, about 47 mW, is low: release
       1.3's 60.48 mW less 28 mW plus 16 mW is 48.5 mW, the capture
       macros' own read and write energy falls by about 0.2 mW and the
       added flip-flops add about 0.1 mW, so the margin to 52 mW is about
       3 mW.
     - low
     - The estimate is 48.4 mW (``plan.rst`` section 11.5).
     - ``make power-check RELEASE=2.0``: 48.47 mW in R21, since the
       sign-off's power check is stopped on release 2.0 (R20, R21)
   * - B-4
     - Each macro's clock gate is held open in reset, so ``clk0`` toggles
       at every edge while the synchronized reset is low, with ``csb0``
       high. A check that counts ``clk0`` edges against accesses fails in
       reset, against the statement of section 11.4.
     - low
     - The statement is limited to the time outside reset, and says that
       in reset the macro sees every edge with ``csb0`` high.
     - ``make check-capture-2k``: ``clk0`` edges against accesses outside
       reset, ``csb0`` high at every edge in reset

The review found the packing, masks, write data and read lanes right for
every word address from 0 to 1,364, the last words of the three modes
(all of phase 1) and word 0, the macro addresses within 9 bits, the
selects and their clock gates, the reset of the selects and the first
cycle after reset, scan shift through the read-data, phase and parity
flip-flops, the half-cycle read path (about +3.6 ns from R18's +3.77 ns
with the 2 KB macro's 0.58 ns derated read delay), the outline figures
(2,035.50 x 897.60 um, 1,827,065 um2, ratio 2.268), the orientations
against the pin edges, the 22 south pins in the 60 um channel, the clock
input's slew up the channel, and the met5 drop (about 5.4 mV). It did not
check SRAM timing beyond the typical view, the 2.0 cell area, routability
of the band at 48%, hold at the macro inputs, clock skew, or the place of
spares and chains. Those are judged by the layout runs and sign-off.

7. Release 2.1 clock tree
=========================

The clock-tree plan of release 2.1 (``floorplan.rst`` section 16 at
commit 7295f9b, with ``flow/clock_root.tcl`` and the settings) was
reviewed against the requirements and the built layouts of releases 2.0.1
and 2.1, by read-only timer queries on both final databases, a KLayout
query of the n-well around the root row in the 2.1 GDS, and reads of the
DEFs, netlists and logs. The review ran no sign-off check. Its findings
and their cover are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - The root row held a tap at each end, the root in the middle and
       two blocked gaps of 8.74 um, so the root's n-well was an island
       with no tap. Sign-off's LVS of that layout (R29) found ``vccd1``
       in two pieces at the root's ``VPB``.
     - high
     - The taps abut the root on both sides (commit 68d6001), and
       ``check-floorplan`` requires the row's three cells to abut.
     - LVS in R30 (passed); ``make check-floorplan RELEASE=2.1`` and
       ``make check-root-row-fails``
   * - C-2
     - No layout with the root row had a whole sign-off: R28 was of the
       tree with its root in the band, and its build was rebuilt while it
       ran; F12 to F16 had only the clocks, slack and electrical checks.
     - high
     - Whole sign-off of the release layout with the build held still.
     - R29 (failed LVS, C-1) and R30 on the fixed layout
   * - C-3
     - The integration notes and hand-off views gave release 2.0.1 only.
       The clock pin's load fell from 0.070 to 0.013 pF and the mean
       arrival from 4.106 to 3.222 ns at ss, so a top level balanced to
       2.0.1's arcs would be several tenths of a ns off.
     - medium
     - Views of release 2.1 (``make views RELEASE=2.1``) and
       ``integration.rst`` section 10 with its arcs and pins.
     - ``make check-views RELEASE=2.1`` and ``make
       check-abstract-pins-2k`` in ``signoff-2k-clock``
   * - C-4
     - The tree options of release 2.1 also build ``clk_reg``, which
       grows from 18 to 23 cells and arrives 0.2 ns later; hold from
       ``reg_wdata[15]`` to ``u_bridge.transfer_data[15]`` at ff falls
       from +0.149 to +0.058 ns in the flow, the layout's worst.
     - medium
     - Kept, and stated in ``floorplan.rst`` section 16.4 and in the
       views' ``clk_reg`` arcs. The path meets hold at sign-off (+0.045
       ns, R30) with the specification's budgets; the top level times
       it with the 2.1 views.
     - sign-off hold (slack, func, ff_n40C_1v95) in R30; ``integration.rst``
       section 10
   * - C-5
     - The hold margin rested on pairs of worst figures, which can lie at
       different endpoints.
     - medium
     - ``make hold-pairs`` pairs the flow's and sign-off's hold slack per
       endpoint: sign-off reads at most 37 ps (2.0.1) and 34 ps (2.1)
       below the flow, inside the 0.05 ns margin (``floorplan.rst``
       section 16.5).
     - ``make hold-pairs RELEASE=2.1`` and ``make hold-pairs-fails`` in
       ``signoff-2k-clock``
   * - C-6
     - The plan said every clock pin stays below 136 ps at tt; the
       project's report reads 144.2 ps at capture SRAM 0's ``clk0``.
     - low
     - Text corrected; sign-off's limit of 150 ps holds (120.6 ps at the
       registers).
     - sign-off clocks check; ``make clock-tree-report RELEASE=2.1``
   * - C-7
     - ``final/clock_tree.rpt`` in the 2.1 build was left from an older
       tree.
     - low
     - The report is written again by ``signoff-2k-clock`` after the
       final stage; figures in the documents name their run.
     - ``make clock-tree-report RELEASE=2.1`` in the release run
   * - C-8
     - The skew limit was given twice (0.200 ns, then 0.150 ns in the
       options); the tree builder took the later one.
     - low
     - ``clock_max_skew`` is 0.150 ns for release 2.1, given once
       (commit 68d6001); the layout is unchanged.
     - the tree stage's log (CTS-0911)
   * - C-9
     - Global routing leaves 4 edges over the adjusted capacity against
       release 2.0.1's 1, not listed.
     - low
     - Listed in ``signoff/pending`` (``grt_overflow_2k_clock``) with the
       trials that did not lower it.
     - ``grt.rpt``; detailed routing and DRC in R30
   * - C-10
     - The power piece's met4-to-met5 via was the first one found, 1.74 um
       wide on a 1.6 um piece.
     - low
     - The script takes a via as wide as the straps (commit 68d6001).
     - DRC in R30
   * - C-11
     - The plan, the settings comment and the layout disagreed on the
       routing rule; the layout's rule keeps minimum width at double
       spacing and is also on both clock ports' nets.
     - low
     - Section 16 and the settings now state the rule as used.
     - reading the DEF's non-default rules

The review also worked these cases and found them sound: the nets and
joins of the root row's rails, the row's clearance from both macros,
routing near the row (the root's net climbs 455 um on met4 at x = 554.3
um, 1.35 um from the power piece), antennas, the top level over the
channel (release 2.0.1's abstract already obstructs it), release 2.0.1's
DEF and settings, both skew figures, and the parts of the mean arrival.
It did not check DRC, LVS, equivalence, power or IR drop, the shift-mode
figures, metal density in the channel, releases 1.2 and 1.3, or crosstalk
on the root's net.

8. Left open
============

The first review did not check clock-tree insertion and skew, hold, the
power figure, per-unit cell counts or the test enable of inferred clock
gates, and the review of section 4 simulated and timed nothing. These are
judged by the layout runs and sign-off.

The following limits of the design were found by the bench and by
reasoning. They are not met by any fix and stay listed.

- Each chip is held for two samples, so the correlation of a tap error that
  alternates in sign from tap to tap is zero. Such an error (a component at
  half the sample rate, outside the signal band) is never corrected. The
  bench compares the taps with the channel through (1/2, 1, 1/2) for this
  reason, and the raw tap errors of the ``workload`` run reach about
  1,400 LSB.
- PN595 has no cyclic extension, so its aperiodic autocorrelation stays in
  every tap correlation. After convergence one PN595 update raised the next
  header's residual echo power by about 12 dB in the ``workload`` run (from
  about 1,950 to 9,540, against about 600 after cyclic headers).
- The ``PULSE`` table covers lags 4 to 19. Beyond lag 19 a raised-cosine
  donor with 5% roll-off still correlates with held chips, enough to move a
  tap by up to 465 LSB (lag 20, 0.014 of full scale) in the ``bandlimited``
  run, where the estimator learns it as loop echo.

The seed runs of ``make check-seeds`` found two more.

- The validity rule of a reference (``plan.rst`` section 6.3) rejects a
  faded header only with high probability. With seed 8 (``clk_reg`` phase
  9 ns) the ``fade`` run's faded header correlates, under noise, to
  8 (\|c0_i\| + \|c0_q\|) = 1.05 *S* (c0 = (5889, -4637), *S* = 80,085),
  which the rule accepts in the block and the model alike. The update goes
  ahead, the bad taps trip the oscillation mute, and the run fails
  (``ERROR ... cycle 14874: bench: the faded header gave a valid
  reference``). Over seeds 2 to 17 the ratio ranged from 0.08 to 1.05.
  The run stays in and stands open in ``signoff/pending``
  (``bench_seed_8``); seeds 25 and 42 set the same phase and pass.
- Verilator, which the sign-off runs the bench in, evaluates function
  arguments from right to left, and the project's simulator from left to
  right, so the bench's noisy sample calls swap I and Q between the two
  for the same seed (``res_mute_recover`` with seed 1 measures a residual
  of 3,326 in one and 2,830 in the other). The seed runs therefore play
  other stimulus than the sign-off's, and the locked bench is left as it
  is.

The checks of release 2.1.1's repairs leave the following untested.

- ``make check-pn-gen`` holds the generators to chips computed from each
  polynomial in the register form of ``plan.rst`` section 6.1, from start
  states of its own choosing. The header start phases that GB 20600-2006
  lists for PN945 are not typed in, and which end of the register gives
  the chip rests on that register form.
- ``make check-bridge-reset`` sweeps the assertion of ``rst_smp_n`` in
  3 ns steps, with its release at a random time and never on a ``clk_reg``
  edge. It reads ``GAIN_Q`` only, with no sample traffic and no
  ``test_mode``, and does not play a host that keeps ``reg_req`` high for
  its next transfer, a reset of ``rst_reg_n`` during a transfer, or the
  netlist. A write carried out twice with the same value and one
  ``reg_ack`` cannot be seen at the ports.
