.. ===========================================================================
.. plan.rst : GFC block specification and implementation plan
.. ===========================================================================

===========================================
GFC feedback canceller: block specification
===========================================

1. Design
=========

The GFC block cancels the transmit signal of a DTMB on-channel repeater that
leaks back into the repeater's receive antenna. Each complex input sample has an
echo estimate subtracted from it. The estimate is the repeater's own output,
delayed by a programmable bulk delay *D* and convolved with a complex loop
estimate of *T* taps. The residual is scaled by a complex gain, clipped and
sent on after a constant latency of 7 cycles. During each frame header the
residual is captured and correlated with the locally generated PN sequence, and
the correction updates a shadow tap bank, which is loaded into the active bank
at a sample boundary.

The block is one flat level in sky130hd. It runs at 90.72 MHz on ``clk_smp``
(twelve times the 7.56 MHz symbol rate), so a sample at 15.12 Msps arrives at
most once every six cycles. The register port runs on its own 50 MHz clock,
``clk_reg``. Ports, registers and the behaviour seen at them are specified in
``interface.rst``. The floorplan, power grid and clock tree are specified in
``floorplan.rst``.

The main sizes are given below.

=============================  ===========================================
Quantity                       Value
=============================  ===========================================
MAC lanes (``LANES``)          4 (3 to 5 allowed)
Taps *T*                       6 x ``LANES`` = 24
Tap format                     16-bit I and Q, two's complement, 15
                               fractional bits
Gain format                    16-bit I and Q, two's complement, 12
                               fractional bits
Sample format                  12-bit I and Q, two's complement
Bulk delay *D*                 4 to 255 samples
Latency                        7 cycles, constant
Tap-load deadline              8,192 cycles after the header's end
=============================  ===========================================

2. Sample stream and latency
============================

A sample is *accepted* when ``smp_in_valid`` is high at a rising edge of
``clk_smp``, the block is out of reset, and at least six cycles have passed
since the previous accepted sample. A valid sample closer than six cycles to
the previous accepted one is dropped and sets ``STATUS.SPACING``. Longer gaps
are allowed. Accepted samples are numbered *n* = 0, 1, 2 ... from the last
release of ``rst_smp_n``. All sample indices in this document count accepted
samples.

The forward path has exactly seven register stages. A sample taken in by S1 at
rising edge *k* is presented at the east pins after edge *k* + 6 and is sampled
by the neighbouring block at edge *k* + 7. The sideband signals
(``frame_start``, ``header_mode``) travel with their sample.

The stages are listed below.

=====  ==========================================================  ===============
Stage  Work                                                        Place
=====  ==========================================================  ===============
S1     input register                                              west edge
S2     residual *r* = sat13(*x* - *e*)                             MAC cluster
S3     partial products of the four real gain products, in
       carry-save form                                             output stage
S4     complex combine and carry-propagate add                     output stage
S5     rounding, clipping to 12 bits, mute                         output stage
S6     transport register into the middle channel                  channel, west
S7     output register                                             east edge
=====  ==========================================================  ===============

A full complex product in one stage does not close at the slow corner (five
full-adder levels and a 29-bit add take about 11.3 ns), so S3 ends in
carry-save registers.

3. Arithmetic
=============

3.1 Notation
------------

``sat_w(v)`` limits an integer to the range of a *w*-bit two's complement
number. ``>>>`` is an arithmetic right shift, which rounds towards minus
infinity. Complex products are written out in real terms, and each formula
below is exact in integers of sufficient width.

3.2 Echo and residual
---------------------

For accepted sample *n* with input *x(n)*, the echo and residual are

.. code-block:: text

   E_i(n) = sum over t = 0 .. T-1 of  h_i(t) * s_i(n-D-t) - h_q(t) * s_q(n-D-t)
   E_q(n) = sum over t = 0 .. T-1 of  h_i(t) * s_q(n-D-t) + h_q(t) * s_i(n-D-t)
   e(n)   = sat13(E(n) >>> 15)              each component
   r(n)   = sat13(x(n) - e(n))              each component

*h* is the active tap bank that was in force when the echo of sample *n* was
computed (section 6.4). *e(n)* is zero while ``CTRL.CANCEL_EN`` is 0. The
transmit history *s(j)* is the output sample *y(j)* of accepted sample *j*,
and is zero for every *j* < 0 and for every sample *j* taken in before the
latest release of ``rst_smp_n`` or the latest write of ``DELAY``.

3.3 Output stage
----------------

.. code-block:: text

   P_i(n) = G_i * r_i(n) - G_q * r_q(n)
   P_q(n) = G_i * r_q(n) + G_q * r_i(n)
   u(n)   = (P(n) + 2048) >>> 12            each component
   clip(n) = 1 when either component of u(n) lies outside -2048 .. 2047
   y(n)   = 0 when muted, else sat12(u(n))  each component

*G* is the gain register pair (``GAIN_I``, ``GAIN_Q``). The output is muted
while ``CTRL.HOST_MUTE`` is 1 or ``STATUS.MUTE`` is latched, by the
oscillation detector or by the residual alarm (section 3.5). A muted
sample keeps ``smp_out_valid`` high and its sideband, with zero data. The
transmit history stores *y(n)*, so muted samples are stored as zero.

3.4 Monitor
-----------

The monitor works on windows of 1,024 accepted samples, counted from the
release of ``rst_smp_n``. At the end of each window it loads

.. code-block:: text

   PWR_IN   = sat16u( (sum of x_i^2 + x_q^2) >> 17 )
   PWR_RES  = sat16u( (sum of r_i^2 + r_q^2) >> 17 )
   CLIP_COUNT = number of samples with clip(n) = 1

where sat16u limits to 0 .. 65,535. Both powers use the same scale, so their
ratio is the cancellation seen at the input.

The oscillation detector counts samples with clip(n) = 1 within the current
window. Every clipped sample that brings the count to ``OSC_LIMIT`` or above
(non-zero) trips the mute, also after ``OSC_LIMIT`` is lowered below the
count. The mute latches and applies from sample *n* + 1 on, where *n* is the
sample that tripped it.
The mute stays latched until the host clears it (``interface.rst``). A clear
restarts the monitor's window, with its sums and clip count, and loads no
register. ``OSC_LIMIT`` = 0 disables the detector.

The window's results load 8 ``clk_smp`` cycles after the edge that takes in
its 1,024th sample. The residual alarm (release 1.1) compares each newly
loaded ``PWR_RES`` with ``RES_LIMIT``. If it is above, strictly,
``STATUS.RES_HIGH`` is set at the next edge, 9 cycles after the last sample
was taken in, and the interrupt request follows one cycle later. Equal does
not set it. The comparison uses ``RES_LIMIT`` as it stands after the loading
edge. A mute clear, which restarts the window and loads no register, sets
nothing. The alarm is evaluated whether or not the output is muted, so a
long mute with a lowered ``RES_LIMIT`` sets it as well. ``RES_LIMIT`` resets
to 0xFFFF, which no ``PWR_RES`` exceeds, so the alarm is off until the host
lowers it. The alarm is meant for the rise of the residual after a tap
update that ``design_review.rst`` section 8 lists for PN595 headers.

3.5 Alarm mute
--------------

Release 1.3 adds ``CTRL.RES_MUTE`` (bit 7), so that a residual alarm that the
host does not see in time cannot leave a failing canceller on air. The mute
event that sets ``STATUS.MUTE`` becomes

.. code-block:: text

   mute_event(k) = osc_trip(k) | (RES_MUTE(k) & alarm(k))
   MUTE(k+1)     = mute_event(k) | (MUTE(k) & ~clear(k))
   restart(k)    = clear(k) & MUTE(k) & ~mute_event(k)

where *k* counts ``clk_smp`` edges, alarm(*k*) is the condition that sets
``RES_HIGH`` at edge *k* + 1 (section 3.4), clear(*k*) is a write of 1 to
``STATUS.MUTE`` landing at edge *k* + 1, and restart starts the monitor's
next window. So with ``RES_MUTE`` at 1, ``MUTE`` is set at the same edge as
``RES_HIGH``, 9 cycles after the edge that takes in the window's last sample,
and every consequence of the oscillation mute follows: the output samples
that pass S5 after that edge carry zero data, ``reg_mute`` rises after its
synchronizer, the interrupt request of bit 0 follows one cycle later where
it is enabled, a capture or update in progress is discarded or cancelled
(sections 5.2 and 6.4), and a later clear restarts the window. A ``CTRL``
write lands at one edge like every write, so the alarm at that edge reads
the value before the write. ``interface.rst`` section 4 gives the outcome of
each pair of requests that meet.

``RES_MUTE`` is built from a spare flip-flop in the metal layers, and the
spare flip-flops (``sky130_fd_sc_hd__sdfxtp_1``) have no reset pin. The bit
therefore resets synchronously. It is clocked through the ``CTRL`` register's
clock gate, which is held open while the ``clk_smp`` domain's reset is
asserted (section 8.1), and loads

.. code-block:: text

   RES_MUTE(k+1) = rst_n(k) ? wdata7(k) : 0      at every edge that the CTRL gate passes

The gate passes an edge only for a ``CTRL`` write or in reset (in shift,
``scan_en`` opens it and the scan input is loaded instead). The reset
reaches the register file through its buffer tree, so ``RES_MUTE`` is 0
from the second ``clk_smp`` edge after the reset is asserted, and always
before it ends. Until then it may keep its old value, while ``STATUS.MUTE``
is held at 0 by its own asynchronous reset. A reset of ``clk_reg`` alone
leaves it as it is, like every register of the register file.

Its write data is qualified by the ``CTRL`` gate alone: its D input is
``rst_n ? wdata7 : 0``, without the write condition that every other
register of the file keeps in its data path (section 8.1). The gate's
enable is the write condition of ``CTRL``, decoded from the synchronized
strobe, so a gate that opened at other writes would load ``RES_MUTE`` from
their bit 7, which the bench sees.

4. Echo path
============

4.1 Schedule
------------

The sample rate gives six cycles per sample, so each of the ``LANES`` lanes
performs one complex multiply-accumulate per cycle and *T* = 6 x ``LANES`` taps
fit in one sample slot. The echo for sample *n* + 2 is computed during the
slot of sample *n* and waits in a two-entry register until sample *n* + 2
reaches S2. The echo of samples 0 and 1 after a reset is zero.

4.2 Shortest bulk delay
-----------------------

Output *y(j)* leaves S5 four cycles after sample *j* is taken in by S1. It is
written to the history SRAM on the next edge, read back on the edge after
that, registered after the half-cycle read and shifted into the transmit line,
so it is ready for the MAC lanes eight cycles after its S1 edge. The slot of
sample *n* starts at the earliest twelve cycles after the S1 edge of sample
*n* - 2 and six cycles after that of *n* - 1. The echo computed in slot *n*
is that of sample *n* + 2, which needs *s(n + 2 - D)*, so the newest history
sample that it can use is *n* - 2 and the shortest bulk delay is

.. code-block:: text

   n + 2 - D <= n - 2   gives   D >= 4

A write of ``DELAY`` below 4 stores 4. The longest delay, 255, reads the
history entry written 255 samples earlier, one short of the 256-word SRAM.

4.3 Transmit history and fill count
-----------------------------------

The history SRAM has no reset. A saturating count *F* of samples written since
the latest reset release or write of ``DELAY`` forces each history read to
zero when the entry that it addresses was written before that event, so the
transmit line takes in exactly the *s(j)* of section 3.2. The echo of sample
*n* uses samples down to *n* - *D* - *T* + 1, so every tap reads a sample
written after the event once *F* >= *D* + *T* - 1. The history is then
*filled*, and ``STATUS.FILLED`` reads 1.
The transmit line and the echo register are reset, so the echo never uses
power-up contents or samples from before the reset.

5. Header capture
=================

5.1 Frame headers
-----------------

``smp_in_frame_start`` marks the first sample of a frame header, and
``smp_in_header_mode`` on that sample gives its mode. A frame start with mode 0
starts no capture. Header samples are numbered *k* = 0, 1, 2 ... from the
frame-start sample. Each PN chip is held for two samples.

The three header modes are listed below.

=====  =======  ==============  ================  ==================  =============
Mode   Header   Header samples  PN generator      Correlation         Window words
                                                  window *W*
=====  =======  ==============  ================  ==================  =============
1      PN420    840             8-bit, 255 chips  *k* = 330 to 839    510
2      PN595    1,190           10-bit, 1,023     *k* = 0 to 1,189    1,190
3      PN945    1,890           9-bit, 511        *k* = 868 to 1,889  1,022
=====  =======  ==============  ================  ==================  =============

For PN420 and PN945 the window is the header's last 510 or 1,022 samples,
which is exactly one period of the PN sequence. The header is a cyclic
extension of its sequence by 330 samples (PN420) or 868 samples (PN945), so
for every lag *L* = *D* + *t* up to 255 + 29 = 284 both the donor's own header
and its echo appear in the window as whole rotations of the sequence. The
previous frame body's tail never enters the window, and the donor's
contribution to each tap correlation is the sequence's cyclic autocorrelation
floor. PN595 has no cyclic extension. Its window is the whole header, and the
reference for lag *L* is zero for its first *L* samples, so the body tail is
not correlated, but the donor leaves its aperiodic autocorrelation (of the
order of the square root of the window length, relative to the peak) in each
tap correlation. That residual error is accepted for PN595.

5.2 Capture
-----------

The capture writer stores each window sample's residual as one 24-bit word at
word address *k* - *W*\ :sub:`start`,

.. code-block:: text

   w_i(k) = r_i(k) >>> 1          (13 to 12 bits)
   w_q(k) = r_q(k) >>> 1

which keeps the correlation linear while the canceller is not yet converged.
The buffer holds 2,048 words over six 1024 x 8 SRAMs: bank = address bit 10,
and each bank holds three byte lanes (bits 7:0, 15:8 and 23:16 of the word
{w_q, w_i}).

A capture starts at a frame start with mode 1 to 3 when ``CTRL.EST_EN`` is 1,
``CTRL.HOLD`` is 0 and the estimator is idle. A frame start with mode 1 to 3
that arrives while the estimator is busy sets ``STATUS.SKIPPED`` and is not
captured. The capture is discarded, and ``STATUS.DISCARDED`` is set, when any
of the following occurs between the frame start and the update (section 6.3):

- the output is muted (host mute, or ``STATUS.MUTE`` set by the oscillation
  detector or the alarm),
- the history is not filled (section 4.3) for a window sample,
- ``CTRL.HOLD`` is set or ``CTRL.EST_EN`` is cleared,
- another frame start arrives (with any mode, 0 included).

6. Estimator
============

6.1 PN generator
----------------

Each mode has a Fibonacci LFSR of *m* bits with the generator polynomial of
GB 20600-2006 for its header. The state *q* is loaded from the low *m* bits
of the start state at the frame start (section 6.5). The chip bit is
*q[m-1]*, the chip value is *c* = +1 for bit 0 and -1 for bit 1, and one
step is

.. code-block:: text

   q <= { q[m-2:0], f }

with the feedback *f* given below. Each polynomial is maximal, so the sequence
repeats after 2^m - 1 chips.

=====  ===  ===========================  ===========================  ======
Mode   m    Generator                    f                            Period
=====  ===  ===========================  ===========================  ======
1      8    1 + x + x^5 + x^6 + x^8      q[7] ^ q[5] ^ q[4] ^ q[0]    255
2      10   1 + x^3 + x^10               q[9] ^ q[2]                  1,023
3      9    1 + x^2 + x^7 + x^8 + x^9    q[8] ^ q[7] ^ q[6] ^ q[1]    511
=====  ===  ===========================  ===========================  ======

Header chip *j* is the chip bit before step *j*, so chip 0 is the start
state's top bit. Header sample *k* carries chip *floor(k/2)*. The 4QAM symbol
of a chip is *p* = *c* (1 + j), and *p(k)* = 0 for *k* < 0.

6.2 Correlation
---------------

After the window closes, the estimator reads each captured word once. Over
the window it forms, for every tap *t* with lag *L(t)* = *D* + *t*, the tap
correlation *C(t)*, the lag-0 reference *c0* and the residual level *S*:

.. code-block:: text

   C_i(t) = sum over k in W of  c(k-L) * ( w_i(k) + w_q(k) )
   C_q(t) = sum over k in W of  c(k-L) * ( w_q(k) - w_i(k) )
   c0     = the same with L = 0
   S      = sum over k in W of  |w_i(k)| + |w_q(k)|

where *c(k-L)* is the chip value of header sample *k* - *L*, and zero for
*k* - *L* < 0. Since the conjugate of *p* is *c* (1 - j), *C(t)* is the sum
of *w(k)* times the conjugate of *p(k - L)*, with no scaling. All sums fit in
24-bit accumulators (1,190 words of at most 4,095 each).

6.3 Update
----------

The update takes place only when the capture was not discarded and the
reference is valid. With the gain *G* and ``STEP`` = *k*:

.. code-block:: text

   P_i = G_i * c0_i - G_q * c0_q
   P_q = G_i * c0_q + G_q * c0_i
   M   = max(|P_i|, |P_q|)
   valid = (M >= 2^14) and (8 * (|c0_i| + |c0_q|) >= S)

An invalid reference sets ``STATUS.REF_INVALID`` and leaves both banks and
the pending load unchanged. This rejects a header whose local PN has the
wrong phase (a missed start-state write), a donor fade and a zero gain, where
the ratio of two small correlations would move every tap. For a clean header
the reference is about 0.7 to 1.4 times *S*, and for a wrong phase or a fade
it is of the order of *S* divided by the square root of the window length.

For a valid reference, each tap correlation first loses the donor pulse's own
correlation at its lag. The donor is band-limited, so against held chips its
correlation does not vanish at small lags. ``PULSE[i]`` holds the normalised
correlation at lag 4 + *i* (section 6.6):

.. code-block:: text

   for 4 <= L(t) <= 19:
       C'_i(t) = C_i(t) - ( (PULSE[L-4] * c0_i) >>> 15 )
       C'_q(t) = C_q(t) - ( (PULSE[L-4] * c0_q) >>> 15 )
   otherwise C'(t) = C(t)

Then the correction is normalised by the reference. *lz* is the position of
the leading one of *M* (14 or more for a valid reference):

.. code-block:: text

   N_i = P_i >>> (lz - 14)                  |N| < 2^15
   N_q = P_q >>> (lz - 14)
   X_i = C'_i(t) * N_i + C'_q(t) * N_q      C' times conj(N)
   X_q = C'_q(t) * N_i - C'_i(t) * N_q
   d   = X >>> (lz - 10 + k)                each component
   h_shadow(t) = sat16( h_active(t) + d )   each component

Derivation: the residual contains *(g - h) G a p* at each lag, so
*C(t) / (G c0)* estimates the tap error, and with 15 fractional bits in *h*
and 12 in *G* the correction is
*2^27 C conj(P) / |P|^2*. Since *|N|^2* lies between 2^28 and 2^31, dividing
by 2^31 sets the effective step between 1/8 and 1 times 2^-k, so the loop
never overshoots for any ``STEP``.

The update reads the active bank and writes the shadow bank. The taps are
corrected and written in order, tap 0 first. One 17 x 13-bit multiplier
serves *P*, the pulse terms and the *T* corrections in turn, with the wide
operand taken in two halves. A valid update sets ``STATUS.UPDATED``
after the last tap is written, increments ``EST_COUNT`` and arms the
automatic load.

The estimator takes ``DELAY`` at the window's end, ``GAIN`` at the end of
the pass (all three products of *P* use that value), and ``STEP`` at the
validity decision. ``PULSE`` is read while each tap is corrected, so the host
writes it only while ``STATUS.BUSY`` is 0.

6.4 Tap banks and loads
-----------------------

The active bank drives the MAC lanes. The shadow bank takes the estimator's
updates and the host's tap writes. A load copies all *T* taps of the shadow
bank into the active bank in one cycle, at a sample boundary: the load takes
place at the clock edge at which an accepted sample *m* is taken in by S1, and
the echo of sample *m* + 2 is the first to use the new taps.

The automatic load takes place at the first accepted sample taken in at least
4,096 cycles after the last window sample was taken in. The estimator's pass
and update end well before that (section 6.5), so the load time depends on
neither the mode nor *D*. The worst case is 4,096 cycles plus one sample gap,
against the deadline of 8,192 cycles after the header's end.

Setting ``CTRL.HOLD``, clearing ``CTRL.EST_EN`` or a mute before the
automatic load cancels that load, and also the update if it has not yet
written the shadow bank. Host tap writes are accepted only while
``CTRL.HOLD`` is 1, and a host load command (``CMD.LOAD``) loads the active
bank at the next accepted sample. After ``CTRL.HOLD`` clears, the estimator
resumes with the next complete header. Because the update reads the active
bank, a cancelled load leaves no half-applied correction behind.

6.5 Estimator schedule and PN start state
-----------------------------------------

The PN start state is double-buffered. The host writes ``PN_NEXT`` at any
time, and the state is taken at the next frame start, so a multiplex with
phase-variable headers is followed with one write a frame, and a
constant-phase one needs none. A write that lands in the same cycle as a frame
start is taken for that frame.

The estimator's work after the window's last sample, counted at one word or
one step a cycle, is at most

=========================================  ==============
Step                                       Cycles, worst
=========================================  ==============
PN generator advance to the first lag      868
Window pass (PN595)                        1,190
Reference, validity and normalisation      about 40
Updates, *T* = 30, 19 cycles each          570
Total, measured (PN945, ``LANES`` = 5)     2,497
=========================================  ==============

which ends well inside the 4,096 cycles before the automatic load. The
update takes 19 cycles a tap because the one multiplier forms the pulse term
and the four real products of the correction in halves.

6.6 Donor pulse table
---------------------

The reset values of ``PULSE[0..15]`` are those of a raised-cosine donor pulse
with 5% roll-off at two samples a symbol, correlated with held chips and
normalised to lag 0. For a pulse *g(t)* (*t* in symbols) the entry for lag *L*
is *(g(L/2) + g((L+1)/2)) / (g(0) + g(1/2))* in 15 fractional bits. The values
are listed with the register in ``interface.rst``. The host can replace them
with the response of its receive filter.

7. Memories
===========

Only port 0 (read and write) of each dual-port macro is used. Port 1 is held
deselected (``csb1`` high, ``clk1`` and ``addr1`` low) by tie cells.

=================  ======================================  =====  =================================
Use                Macro                                   Count  Access
=================  ======================================  =====  =================================
Transmit history   sky130_sram_1kbyte_1rw1r_32x256_8       1      one write and one read a slot
Header capture     sky130_sram_1kbyte_1rw1r_8x1024_8       6      writes in the window, reads after
=================  ======================================  =====  =================================

Read data appears after the falling edge, so each read is registered on the
next rising edge by flip-flops within 100 um of the read pins. The half-cycle
path has about 4.5 ns (5.51 ns less 0.33 ns uncertainty, 0.56 ns of derated
read delay and setup). The macros have typical Liberty only, so their timing
carries a 10% derate, and every figure that rests on it is an estimate.

From release 1.2 each macro's ``clk0`` comes from a clock gate in its wrapper,
enabled by the port select of the same cycle, so that a macro sees an edge
only in a cycle in which it reads or writes. The macro Liberty charges every
edge at ``clk0`` the same energy, selected or not. The wrapper's read-data
register stays on the wrapper's clock, so a read issued at edge *k* is still
taken at edge *k* + 1 after the macro's falling edge in between, and the
half-cycle path is unchanged. The transmit history's macro then sees two
edges a slot, and each capture macro only the writes and reads of its own
bank.

8. Clocks, resets and modes
===========================

=========  ===========  ============  ===================  ===============================
Clock      Period func  Period shift  Uncertainty setup    Domain
                                      / hold
=========  ===========  ============  ===================  ===============================
clk_smp    11.022 ns    40 ns         330 / 50 ps          all but the register bridge
clk_reg    20 ns        40 ns         600 / 50 ps          register bridge
=========  ===========  ============  ===================  ===============================

Clock gates with a test enable (``gfc_clock_gate``) stop every register bank
in the cycles in which it does not load, and ``scan_en`` forces every gate
open. Section 8.1 lists them.

Each domain has its own reset synchronizer, with asynchronous assertion and a
two-stage synchronous release. The register port's transfer control on
``clk_reg`` has a third, which either reset asserts, so that the port
acknowledges nothing while the ``clk_smp`` domain is in reset. In
``test_mode`` the synchronizers are bypassed so that the tester drives the
resets from the pins. What a reset of one domain alone does is specified in
``interface.rst``.

The modes are ``func`` (``test_mode`` and ``scan_en`` held at 0) and
``shift`` (both at 1, both clocks at 40 ns). Full mux-D scan puts every
flip-flop on one of eight chains: seven balanced chains in ``clk_smp`` and one
in ``clk_reg``. No chain crosses a domain, and no chain ends on a
synchronizer's first stage.

8.1 Clock gating
----------------

Release 1.2 gates the clock of each register bank that loads on a condition,
and of the output stage's data registers, which carry a sample only when its
valid bit is set. The gates are placed in the RTL, since synthesis infers
none under the kept register names. A gate serves one word, one entry or one
pipeline stage, and the tree builder buffers the branch behind it. Where the
condition is not needed in the data path it is dropped, so a gate that
opened too often would load wrong data and the bench would see it.

The gated banks are listed below, 3,061 flip-flops behind 121 gates, with
the two gates of release 1.0 (capture writer and estimator) beside them.

==============  ========================================  =====  =====================================  =====
Unit            Registers                                 Bits   Gate enable                            Gates
==============  ========================================  =====  =====================================  =====
tap bank        shadow tap *t*                            768    shadow or host write of tap *t*        24
tap bank        active tap *t*                            768    load at an accepted sample             24
transmit line   entry *t* and its valid bit               600    acceptance                             24
register file   10 control registers, 16 PULSE entries    368    write of that address                  26
monitor         held input and residual, two sums, clip   161    acceptance, slot phase, S5 valid,      6
                count, window results                            window end
canceller       two echo entries, S2 residual             81     echo ready by pointer, acceptance      3
transmit        request address, read register            32     acceptance or S4 valid, read pending   2
history
output stage    data of S3 to S6                          283    valid bit of the stage before          5
SRAM wrappers   ``clk0`` of each macro                    7      port select                            7
==============  ========================================  =====  =====================================  =====

A register that must load in every cycle to fall again stays on the free
clock: the stage valid bits, ``window_done``, ``power_loaded``,
``load_done``, and the transmit history's ``request``, ``request_write``
and ``read_pending``. So do the port registers (S1 and the output register),
whose clock must arrive with the other port registers'. The register file
keeps each write condition in its data path as well, so that the transfer
fields of the register crossing stay qualified by the synchronized strobe.
``CTRL.RES_MUTE`` of release 1.3 is the one exception (section 3.5).

The gate (``sky130_fd_sc_hd__sdlclkp``) holds its enable in a latch that is
open while the clock is low, so the enable must settle before the rising
edge at the gate's clock pin, which is earlier than the flip-flops behind
it. The clock-gating setup check at ss_100C_1v60 with OCV covers this. Most
enables are decoded from ``clk_smp`` registers in the cycle before. The
enables of the register file's gates and of the tap banks' host writes are
decoded from the bridge's transfer fields, which are ``clk_reg`` registers
held steady while the synchronized strobe lasts, so they fall under the
crossing bound of 10 ns. Hold on the gated branches is timed at
ff_n40C_1v95 like any other register.

Every gated register that has a reset takes it asynchronously, so a reset
while a gate is closed clears it at once. Each gate is also held open while
its domain's reset is asserted, because a simulator applies an asynchronous
reset only at its edge, and a reset asserted from time zero has none. The
registers without a reset hold their value until their first load, as
before, except ``CTRL.RES_MUTE`` of release 1.3, which loads 0 through the
open gate at each edge in reset (section 3.5). After the reset each gate
follows its enable.

In scan shift ``scan_en`` opens every gate, so each chain shifts through
gated registers as through free ones. In capture (``scan_en`` low,
``test_mode`` high) the gates follow their enables as in function. The
SRAMs take random accesses in shift, as before, and their contents are
never observed.

The tap swap keeps its place: the active bank's gates open on the same
condition that loads it, at an accepted sample.

9. Timing budgets
=================

The main paths have these budgets at ss_100C_1v60 with 5% OCV.

====================================  =====================================
Path                                  Budget
====================================  =====================================
west pins to S1                       11.022 - 4.4 - 0.33 = 6.29 ns
S7 to east pins                       11.022 - 5.0 - 0.33 = 5.69 ns
register port in and out              20 - 10 - 0.6 = 9.4 ns
SRAM read data to its register        half cycle, about 4.5 ns
MAC select, multiply and accumulate   three stages, each under one period
====================================  =====================================

Crossings between the two clocks are bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``. There is no multicycle
path.

10. Size and outline
====================

The outline is derived from the synthesized netlist of the frozen RTL
(commit 1f64106: 33,520 cells, 6,474 flip-flops, 0.361 mm2 of cell area,
0.402 mm2 with every flip-flop at the area of its scan twin). Utilization is
standard-cell area over the core less the macros and their 30 um halos, the
only definition under which the full and narrowed outlines agree.

The derivation is listed below. Width is rounded to the 0.46 um site and
heights to the 2.72 um row.

=====================  ==========================================  =================
Quantity               Rule                                        Value
=====================  ==========================================  =================
Cell area with scan    *A*                                         0.402 mm2
Free area              *F* = *A* / 0.41                            0.980 mm2
Macros with halos      6 x 515.30 x 506.46 + 539.78 x 457.50       1.813 mm2
Core, full             *C* = *F* + 1.813 mm2                       2.792 mm2
Core width             sqrt(2.2 *C*)                               2,478.94 um
Core height, full      *C* / width                                 1,128.80 um
North strip            *F* / 7 / width, in whole rows              21 rows, 57.12 um
Core height, narrowed  full height less the strip                  1,071.68 um
Utilization, narrowed  41% x 7/6                                   47.8% (47.6% by rows)
=====================  ==========================================  =================

The macro placement, channels, pins, power grid with its strap sizing and IR
estimate, the clock trees and the scan chains are specified in
``floorplan.rst``, which is part of this specification.


11. Release 2.0 header buffer
=============================

Release 2.0 is a derivative with the function, ports and registers of
release 1.3, ``ID`` included. Its header capture holds the window in two
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros in place of the six 1024 x 8
macros, and it has an outline of its own (``floorplan.rst`` section 15).
The transmit history keeps its 256 x 32 macro, and ``LANES`` stays 4. The
capture writer, the estimator and the word format of section 5.2 are
unchanged: the writer stores word *w* at the word address of section 5.2,
and the estimator requests word *w* in cycle *c* and finds it in
``read_word`` in cycle *c* + 4, as in release 1.x. Only the buffer behind
that port changes, in ``gfc_capture`` and its macro wrapper
``gfc_sram_512x32``.

11.1 Capacity
-------------

The six 1 KB macros hold 2,048 words of 24 bits. The two 2 KB macros hold
1,024 rows of 32 bits, 32,768 bits, which is 1,365 whole words (word
addresses 0 to 1,364), with 8 bits of the last row unused. The longest
window is PN595's 1,190 words (addresses 0 to 1,189), so every mode's
window fits.

The capacity by mode is listed below.

=====  =======  ============  ==============  ===================
Mode   Header   Window words  Last address    Rows used
=====  =======  ============  ==============  ===================
1      PN420    510           509             0 to 382
2      PN595    1,190         1,189           0 to 892
3      PN945    1,022         1,021           0 to 766
=====  =======  ============  ==============  ===================

Every capture writes from address 0, and no writer or reader address
exceeds 1,189, so the buffer never wraps. The row arithmetic below is 10
bits wide: an address above 1,364 would alias a low row, and none is ever
issued.

11.2 Packing
------------

The buffer is one string of bits in which word *w* takes bits 24 *w* to
24 *w* + 23. Row *r* holds bits 32 *r* to 32 *r* + 31, and the rows are
interleaved between the macros: row *r* lies in macro *r* mod 2 at macro
address *r* div 2. Four words fill three rows, so with *k* = *w* div 4 and
the word phase *p* = *w* mod 4, word *w* starts in row *r0* = 3 *k* +
(0, 0, 1, 2) for *p* = 0 to 3, at bit offset *o* = (0, 24, 16, 8) in that
row. Words of phase 1 and 2 continue in row *r0* + 1. Since neighbouring
rows lie in different macros, every word is read or written in one access
that selects one or both macros, each at its own address:

.. code-block:: text

   address of macro 1 = r0 div 2
   address of macro 0 = (r0 + 1) div 2

Each macro writes only the bytes that its mask selects, so a word never
disturbs the bytes of its neighbours in a shared row and no read precedes a
write. The masks by phase are listed below, bit *b* of a mask for byte *b*
(bits 8 *b* + 7 to 8 *b*) of the row.

=====  ===========  ======  ===============  ===============  =================
Phase  Rows         Offset  First row mask   Second row mask  Macros selected
=====  ===========  ======  ===============  ===============  =================
0      3k           0       0111             none             *r0* mod 2
1      3k, 3k+1     24      1000             0011             both
2      3k+1, 3k+2   16      1100             0001             both
3      3k+2         8       1110             none             *r0* mod 2
=====  ===========  ======  ===============  ===============  =================

The macro that holds the first row gets the first row's mask and the other
macro the second row's. Both macros get the same write data, the word with
a zero byte above it rotated left by *o* bits:

.. code-block:: text

   write data = rotate_left({8'h00, w_q, w_i}, o)      (32 bits)

so each of the word's three bytes lies in its own row's byte lane. A read
takes each byte lane from the macro that the masks name for it (the first
row's macro where the first mask is set, the other macro elsewhere), and
rotates the 32 bits right by *o*. Bits 23 to 0 are the word.

The last word of each window has phase 1 (509, 1,021 and 1,189 are all 1
mod 4), so it spans two rows and selects both macros. Word 0 takes bytes 0
to 2 of row 0 in macro 0.

11.3 Access pipeline
--------------------

The port keeps release 1.x's timing, with one registered access a cycle,
writes and reads never in the same cycle.

=======  ======================================================================
Edge     Action
=======  ======================================================================
*c*      request: the writer's ``write_now`` and word address, or the
         estimator's ``read_request`` and ``read_address``
*c* + 1  port registers load: each macro's select, address and mask, the
         shared write enable and write data, and the read's phase *p* and the
         parity of *r0*
*c* + 2  each selected macro takes the access at the edge that its clock gate
         passes, and a read's data appears after the falling edge
*c* + 3  each wrapper's read-data register takes the 32 bits of its macro
*c* + 4  ``read_word`` takes the selected and rotated 24 bits
=======  ======================================================================

The rows, macro addresses and masks are computed before edge *c* + 1 by
each source apart, the writer's from its own word position and the reads'
from ``read_address`` (an add of *k* and 2 *k*, then a small add), and
``write_now`` selects between the finished results in the last gate,
because it arrives late from ``STATUS.MUTE`` and the capture's start
condition. The parity of *r0* is *k*\ [0] xor (*p* = 2), with no carry,
and the write data's rotation follows the write address alone. The port
registers so keep the release 1.x stage count. The phase and parity
travel with the read to edge *c* + 4. The read-data registers lie within 100 um of
their macro's read pins. The half-cycle path from the falling edge to them
has 5.51 ns less 0.33 ns of uncertainty, the macro's read delay at the
typical view with its 10% derate (0.58 ns at the largest load of its
table), the register's setup and the clock-gate delay by which the macro's
clock lags the register's, about 4 ns in all.

11.4 Clock gates, port 1, scan and reset
----------------------------------------

Each wrapper gates its macro's ``clk0`` with a ``gfc_clock_gate``, enabled
by that macro's registered select, so outside reset a macro sees an edge
only at edge *c* + 2 of its own accesses, and a phase 0 or 3 access leaves
the other macro still. In reset the gate is held open (section 8.1), and
the macro sees every edge with ``csb0`` high. The gate's latch is open while the clock is low, so the select
loaded at edge *c* + 1 passes edge *c* + 2 and no later edge. The read-data
register stays on the wrapper's clock, the capture writer's gated clock,
whose enable covers the four edges of each access as in release 1.x.

Port 1 of each macro is held off, with ``csb1`` high and ``clk1`` and
``addr1`` low from tie cells, and ``dout1`` is left open.

Every register of the capture and the wrappers is a scan flip-flop on a
``clk_smp`` chain. The macros are on no chain. In scan shift ``scan_en``
opens both macro gates, so the macros take random accesses whose contents
are never observed, as in release 1.x.

The selects and the write enable reset to 0 asynchronously with
``rst_smp_n``'s synchronized reset, so no macro is accessed in reset or in
the first cycle after it. The addresses, masks, write data and read-data
registers have no reset. A reset during a capture or a pass discards the
capture as in release 1.x (``interface.rst`` section 5).

11.5 Power and size
-------------------

Three macros remain against seven, at an assumed 6 mW for each 2 KB macro
and 4 mW for the transmit history, 16 mW in all against 28 mW. The logic
is release 1.3's with the capture's port registers widened (two selects,
two 9-bit addresses, two 4-bit masks and 32 bits of write data against two
selects, one 10-bit address and 24 bits of data) and 64 read-data
flip-flops against 48. Release 1.3's 60.48 mW less 28 mW plus 16 mW is
48.5 mW, and the capture macros' own read and write energy falls by about
0.2 mW while the added flip-flops add about 0.1 mW, so the workload is
expected to draw about 48.4 mW against the limit of 52 mW. The routed
layout drew 48.20 mW in the project's own power check (run R20), since the
sign-off's power check stops on the locked assumption for the 1 KB capture
macro, which this release no longer has. The outline is derived in
``floorplan.rst`` section 15.
