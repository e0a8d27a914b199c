.. ===========================================================================
.. interface.rst : GFC ports, registers and their behaviour
.. ===========================================================================

===========================
GFC interface specification
===========================

1. Ports
========

The block has a sample input on the west edge, a sample output on the east
edge, a register port with the interrupt and mute status on the north edge,
and clocks, resets and scan on the south edge. Every data port is sampled or
launched on the rising edge of the clock given in the table.

==========================  ===  =====  =======  ===========================================
Port                        Dir  Width  Clock    Function
==========================  ===  =====  =======  ===========================================
``clk_smp``                 in   1      -        sample clock, 90.72 MHz
``clk_reg``                 in   1      -        register clock, 50 MHz, asynchronous
``rst_smp_n``               in   1      -        sample-domain reset, active low
``rst_reg_n``               in   1      -        register-domain reset, active low
``smp_in_valid``            in   1      clk_smp  input sample strobe
``smp_in_i``                in   12     clk_smp  input sample, in-phase
``smp_in_q``                in   12     clk_smp  input sample, quadrature
``smp_in_frame_start``      in   1      clk_smp  first sample of a frame header
``smp_in_header_mode``      in   2      clk_smp  header mode with the frame start
``smp_out_valid``           out  1      clk_smp  output sample strobe
``smp_out_i``               out  12     clk_smp  output sample, in-phase
``smp_out_q``               out  12     clk_smp  output sample, quadrature
``smp_out_frame_start``     out  1      clk_smp  input's frame start, delayed
``smp_out_header_mode``     out  2      clk_smp  input's header mode, delayed
``reg_req``                 in   1      clk_reg  transfer request
``reg_write``               in   1      clk_reg  1 for a write, 0 for a read
``reg_addr``                in   8      clk_reg  register address
``reg_wdata``               in   16     clk_reg  write data
``reg_ack``                 out  1      clk_reg  transfer done, one cycle
``reg_rdata``               out  16     clk_reg  read data, with ``reg_ack``
``reg_irq``                 out  1      clk_reg  interrupt, level
``reg_mute``                out  1      clk_reg  ``STATUS.MUTE`` latched, level
``scan_en``                 in   1      -        scan shift enable
``test_mode``               in   1      -        test mode, bypasses reset synchronizers
``scan_in``                 in   8      -        scan chain inputs
``scan_out``                out  8      -        scan chain outputs
==========================  ===  =====  =======  ===========================================

Samples are two's complement. ``smp_in_header_mode`` is 1 for PN420, 2 for
PN595 and 3 for PN945, and is read only with ``smp_in_frame_start``. In
functional mode ``scan_en`` and ``test_mode`` must be 0. ``clk_reg`` may run
at any frequency up to 50 MHz, and may stop while no transfer is in flight.

2. Sample port
==============

2.1 Input and output
--------------------

An input sample is taken when ``smp_in_valid`` is high at a rising edge of
``clk_smp``. The output of an accepted sample appears exactly 7 cycles later:
a sample present on the input pins at edge *k* is present on the output pins
at edge *k* + 7, with ``smp_out_valid`` high for that one cycle and its
``frame_start`` and ``header_mode`` unchanged. Between output samples
``smp_out_valid`` is low and the other outputs hold no meaning.

2.2 Spacing
-----------

Samples arrive at most once every six cycles. A valid sample less than six
cycles after the previous accepted sample is dropped: it produces no output,
its frame start is lost, and ``STATUS.SPACING`` is set. Longer gaps are
allowed and do not change the latency.

2.3 Output value
----------------

Each output sample is the input less the echo estimate, times the gain,
rounded and clipped to 12 bits, as specified in section 3 of ``plan.rst``.
While muted, valid output samples carry zero data.

3. Register port
================

3.1 Transfers
-------------

A transfer starts when ``reg_req`` is high at a rising edge of ``clk_reg`` and
the port is idle. The host holds ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable until the cycle in which ``reg_ack`` is high, which ends
the transfer. ``reg_ack`` is high for exactly one cycle per transfer. For a
read, ``reg_rdata`` holds the data in that cycle. For a write it reads 0. The
host may present the next transfer in the following cycle by keeping
``reg_req`` high with new values.

The port passes each transfer into the ``clk_smp`` domain with a four-phase
handshake through two-stage synchronizers. A transfer takes about ten cycles
of ``clk_reg``, and transfers are carried out in the order that they are
acknowledged. A write lands in the register file in one ``clk_smp`` cycle,
whole, before ``reg_ack``. A read returns the register's value at one
``clk_smp`` edge after the request was seen.

3.2 Registers
-------------

Addresses not listed read 0, and writes to them are ignored. Bits not listed
read 0. RW fields read back as written. W1C bits are cleared by writing 1.

========  ==============  ======  =========  =================================================
Address   Name            Access  Reset      Fields
========  ==============  ======  =========  =================================================
0x00      ``ID``          RO      0x6FC4     15:4 0x6FC, 3:0 ``LANES``
0x01      ``CTRL``        RW      0x0023     0 ``CANCEL_EN``, 1 ``EST_EN``, 2 ``HOLD``,
                                             3 ``HOST_MUTE``, 6:4 ``STEP``,
                                             7 ``RES_MUTE`` (release 1.3)
0x02      ``CMD``         WO      -          0 ``LOAD``; reads 0
0x03      ``STATUS``      mixed   0x0000     0 ``MUTE`` (W1C), 1 ``REF_INVALID`` (W1C),
                                             2 ``DISCARDED`` (W1C), 3 ``SPACING`` (W1C),
                                             4 ``SKIPPED`` (W1C), 5 ``UPDATED`` (W1C),
                                             6 ``RES_HIGH`` (W1C, release 1.1),
                                             8 ``BUSY`` (RO), 9 ``FILLED`` (RO)
0x04      ``IRQ_EN``      RW      0x0000     6:0 enables of ``STATUS`` bits 6:0
                                             (bit 6 from release 1.1)
0x05      ``DELAY``       RW      0x0004     7:0 bulk delay *D*; a write below 4 stores 4
0x06      ``GAIN_I``      RW      0x1000     15:0 gain, in-phase, 12 fractional bits
0x07      ``GAIN_Q``      RW      0x0000     15:0 gain, quadrature
0x08      ``OSC_LIMIT``   RW      0x0040     10:0 clipped samples a window that trip the mute;
                                             0 disables the detector
0x09      ``PN_NEXT``     RW      0x0001     9:0 PN start state of the next header
0x0A      ``TAP_INDEX``   RW      0x0000     4:0 tap addressed by 0x0B to 0x0E
0x0B      ``TAP_I``       RW      -          write: stages tap I; read: shadow tap I
0x0C      ``TAP_Q``       RW      -          write: commits the tap; read: shadow tap Q
0x0D      ``ACT_I``       RO      -          active tap I
0x0E      ``ACT_Q``       RO      -          active tap Q
0x10      ``PWR_IN``      RO      0x0000     input power of the last window
0x11      ``PWR_RES``     RO      0x0000     residual power of the last window
0x12      ``CLIP_COUNT``  RO      0x0000     clipped samples in the last window
0x13      ``EST_COUNT``   RO      0x0000     valid updates, wrapping
0x14      ``LOAD_COUNT``  RO      0x0000     active-bank loads, wrapping
0x15      ``RES_LIMIT``   RW      0xFFFF     15:0 residual alarm threshold on ``PWR_RES``
                                             (release 1.1)
0x20-2F   ``PULSE[i]``    RW      table      donor pulse correlation at lag 4 + *i*
========  ==============  ======  =========  =================================================

The ``ID`` reset value is for ``LANES`` = 4. Both tap banks reset to zero.
``STEP`` *k* sets the step size to 2^-k. ``reg_irq`` is high while any
``STATUS`` bit 6:0 is 1 with its ``IRQ_EN`` bit set. It follows ``STATUS``
and ``IRQ_EN`` after one ``clk_smp`` cycle and two rising edges of
``clk_reg``, and ``reg_mute`` follows ``STATUS.MUTE`` after two rising edges
of ``clk_reg``. ``BUSY`` is 1 from the start of a capture until its
automatic load, cancellation or discard, or until the validity decision of
an invalid reference, which sets ``REF_INVALID``.

``STATUS.RES_HIGH`` is the residual alarm (``plan.rst`` section 3.4). It is
set 9 ``clk_smp`` cycles after the edge that takes in a window's 1,024th
sample if the window's new ``PWR_RES`` is above ``RES_LIMIT``, strictly, and
stays set until the host clears it. At the reset value 0xFFFF it can never
be set. A host written for release 1.0 therefore sees two differences only:
a read of 0x15 returns 0xFFFF where release 1.0 returned 0, and bit 6 of
``IRQ_EN`` reads back as written.

``CTRL.RES_MUTE`` (release 1.3) lets the residual alarm mute the output. While
it is 1, the edge that sets ``STATUS.RES_HIGH`` also sets ``STATUS.MUTE``, 9
``clk_smp`` cycles after the edge that takes in the window's 1,024th sample.
The mute then has every consequence of an oscillation mute: valid output
samples carry zero data, ``reg_mute`` rises, bit 0 raises ``reg_irq`` where
``IRQ_EN`` bit 0 is set, a capture in progress is discarded, and a clear of
``STATUS.MUTE`` ends the mute and restarts the monitor's window. The alarm
reads ``RES_MUTE`` as it stood before that edge. While ``RES_MUTE`` is 0 the
block behaves exactly as release 1.2. ``RES_MUTE`` resets to 0, so ``CTRL``
still resets to 0x0023, and a host written for release 1.2 sees one
difference only: bit 7 of ``CTRL`` reads back as written, where it read 0.
Such a host must write bit 7 as 0, since a 1 there enables the alarm mute.

``RES_MUTE`` is held in a flip-flop without a reset pin, because release 1.3
is a change of the metal layers only and is built from a spare flip-flop.
The flip-flop is clocked through the ``CTRL`` register's clock gate, which is
open while the ``clk_smp`` domain is in reset, and it loads 0 at every rising
edge of ``clk_smp`` that sees the reset. The reset reaches the register file
through a buffer tree of about 6.6 ns at ss_100C_1v60, so an edge soon after
``rst_smp_n`` falls may still load the old value or write data bit 7. The
bit is 0 from the second ``clk_smp`` edge after ``rst_smp_n`` is asserted,
and always before the reset ends. Meanwhile ``STATUS.MUTE``, which is reset
at once, stays 0. ``clk_smp`` must run while ``rst_smp_n`` is low, as the
release of its synchronizer already requires.

While ``RES_MUTE`` is 1, clearing ``STATUS.MUTE`` does not bring a failing
canceller back. The clear restarts the monitor's window, and with the taps
unchanged the new window is over ``RES_LIMIT`` again, so the mute returns
1,024 accepted samples and 9 cycles after the window's first sample. A
capture and its automatic load take at least 1,523 samples (an 840-sample
PN420 header and 4,096 cycles), so no update can land in between, and the
mute discards it. A clear that lands 1 to 8 cycles after a window's last
sample is undone at once by that window's alarm. To recover, the host
clears ``RES_MUTE`` (or sets ``HOLD`` and writes known taps with
``CMD.LOAD``), clears ``STATUS.MUTE``, waits until ``LOAD_COUNT`` has stepped
and ``PWR_RES`` is at or below ``RES_LIMIT``, and then sets ``RES_MUTE``
again.

The reset values of ``PULSE`` are listed below (15 fractional bits).

=========  ======  ======  ======  ======  ======  ======  ======  ======
*i*        0, 1    2, 3    4, 5    6, 7    8, 9    10, 11  12, 13  14, 15
=========  ======  ======  ======  ======  ======  ======  ======  ======
Lag        4, 5    6, 7    8, 9    10, 11  12, 13  14, 15  16, 17  18, 19
Value      2513    -1770   1351    -1079   887     -743    631     -540
=========  ======  ======  ======  ======  ======  ======  ======  ======

3.3 Taps
--------

A tap is 32 bits, written as two halves. A write of ``TAP_I`` stores the I half
in a staging register. A write of ``TAP_Q`` writes the staged I half and the
written Q half into shadow tap ``TAP_INDEX`` in one cycle, so no load or update
sees half a tap. ``TAP_Q`` writes are carried out only while ``CTRL.HOLD`` is
1 and ``TAP_INDEX`` is below *T*; otherwise they are ignored. Reads with
``TAP_INDEX`` at *T* or above return 0.

``CMD.LOAD`` loads the whole active bank from the shadow bank at the next
accepted sample (section 6.4 of ``plan.rst``). The usual host sequence is:
set ``HOLD``, write the taps, write ``CMD.LOAD``, clear ``HOLD``.

4. Requests that meet
=====================

The outcome of every pair of requests that can meet on one register or
resource is given below.

============================================  =========================================================
Requests                                      Outcome
============================================  =========================================================
Host tap write and estimator update           cannot meet: ``HOLD`` cancels the update and any pending
                                              shadow write, and tap writes are taken only under ``HOLD``
Setting ``HOLD`` and an update in progress    the update's shadow writes stop at once; taps already
                                              written stay; the automatic load is cancelled
``CMD.LOAD`` and the automatic load           at most one load per sample; both copy the whole shadow
                                              bank, so the order is free
``CMD.LOAD`` without ``HOLD``                 carried out; copies the shadow bank as it stands
``PN_NEXT`` write and a frame start           a write landing in the frame start's cycle or earlier
                                              is used for that header; a later one for the next header
``DELAY`` write and the history fill count    the count restarts at the write; ``FILLED`` reads 0 until
                                              *D* + *T* - 1 samples have been written after it
``DELAY`` write while samples flow            takes effect at the next accepted sample; the history
                                              before it is treated as zero, so the echo restarts
Mute clear (``STATUS.MUTE`` W1C) and a new    the new oscillation wins: the mute stays latched
oscillation in the same cycle
Mute clear and sample flow                    the mute ends at a sample boundary; the detector's
                                              window and count restart
``STATUS`` W1C and a new event on that bit    the event wins: the bit stays 1
Mute clear and an alarm with                  the alarm wins: ``MUTE`` stays 1 and ``RES_HIGH`` is
``RES_MUTE`` = 1 in the same cycle            set; the monitor's window does not restart
``CTRL`` write of ``RES_MUTE`` landing at     the alarm uses the value before the write: a write of 1
the alarm's edge                              at that edge does not mute, a write of 0 does not prevent
                                              the mute; the new value serves from the next edge on
Alarm with ``RES_MUTE`` = 1 while             ``MUTE`` stays 1, ``RES_HIGH`` is set; the mute and the
``MUTE`` is already 1                         monitor's window go on unchanged
Oscillation trip and an alarm with            ``MUTE`` is set once; ``RES_HIGH`` is set as well
``RES_MUTE`` = 1 in the same cycle
``RES_MUTE`` cleared while ``MUTE`` is 1      the mute stays latched until ``STATUS.MUTE`` is cleared;
                                              ``RES_MUTE`` only decides whether an alarm sets it
Mute clear 1 to 8 cycles after a window's     the window keeps its result, so its alarm sets ``MUTE``
last sample, ``RES_MUTE`` = 1, window over    again at the window's alarm edge (9 cycles after the
``RES_LIMIT``                                 last sample)
Mute clear with ``RES_MUTE`` = 1 and the      the restarted window sets ``MUTE`` again at its end;
taps unchanged                                the host recovers as given in section 3.2
``STATUS.RES_HIGH`` W1C and the end of a       the alarm wins: the bit stays 1 (the same rule as every
window over ``RES_LIMIT`` in the same cycle   ``STATUS`` bit)
``RES_LIMIT`` write and the end of a window   a write landing 8 cycles after the window's last sample
                                              is taken in, when ``PWR_RES`` loads, or earlier, is used
                                              for that window; a later one from the next window on
Mute clear and a window over ``RES_LIMIT``    a clear landing at the edge that takes in the window's
                                              last sample, or earlier, restarts the window, which loads
                                              no register and sets no ``RES_HIGH``; a clear landing one
                                              cycle later or after leaves the window its result and alarm
Write of ``GAIN``, ``CTRL`` or ``PULSE``      takes effect at one ``clk_smp`` edge; samples in flight
while samples flow                            may see either value, sample by sample
Frame start after a capture's frame start     the capture is discarded and the new header is not
and before its update starts                  captured; ``STATUS.DISCARDED`` and ``STATUS.SKIPPED`` are
                                              both set (a mode-0 frame start sets only ``DISCARDED``)
Frame start while the estimator is busy       not captured; ``STATUS.SKIPPED`` is set (a mode-0 frame
after the update starts, up to and            start does nothing)
including the sample of the automatic load
Mute, ``HOLD`` or ``EST_EN`` cleared before   the capture is discarded (``STATUS.DISCARDED``)
the update starts
Mute, ``HOLD`` or ``EST_EN`` cleared after    the update and the automatic load are cancelled with no
the update starts                             status event; taps already written stay
``PULSE`` write while ``BUSY`` is 1           the tap being corrected may use the old or the new value
============================================  =========================================================

5. Resets
=========

Both resets assert asynchronously and release through two-stage synchronizers
in their own domain. Either reset also holds the register port's transfer
control on ``clk_reg`` in reset, through a synchronizer of its own. A reset of
one domain alone behaves as follows.

========================  ================================================================
Reset                     Behaviour
========================  ================================================================
``rst_smp_n`` low         ``smp_out_valid`` is low and ``smp_in_valid`` is ignored; the
                          register file, tap banks, estimator, monitor and mute are reset
                          (``CTRL.RES_MUTE`` by the second ``clk_smp`` edge in reset);
                          the register port acknowledges no transfer. ``clk_reg`` logic keeps
                          running; a transfer in flight waits and is carried out once after
                          the release, against the reset register values
``rst_smp_n`` released    the sample count restarts at 0; the history reads as zero until
                          filled; the first accepted sample is the first valid one at or
                          after the third rising edge of ``clk_smp`` after ``rst_smp_n``
                          rises (one edge later where the synchronizer resolves late; the
                          first edge in ``test_mode``)
``rst_reg_n`` low         ``reg_ack``, ``reg_irq`` and ``reg_mute`` are low and no transfer
                          is accepted; the sample path keeps running on its register values,
                          ``CTRL.RES_MUTE`` included
``rst_reg_n`` released    no new transfer is started until the acknowledge returned from
                          the ``clk_smp`` side reads 0, so a write cut by the reset lands
                          whole or not at all; a request held high across the release is
                          then accepted as a new transfer
========================  ================================================================

Only the request and acknowledge flip-flops of the bridge are reset. Address,
write data, write flag and read data are loaded when a transfer starts and
stay stable until the synchronized acknowledge has fallen.

In ``test_mode`` the reset synchronizers are bypassed, so the tester drives
both resets directly from the pins.
