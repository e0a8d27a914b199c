.. ===========================================================================
.. r00_trial_synthesis.rst : trial synthesis at three lane counts
.. ===========================================================================

R00: trial synthesis, LANES = 3, 4 and 5
========================================

The RTL of commit 90eeaa4 was synthesized at ss_100C_1v60 with the flow
constraints, once for each lane count (``make synth LANES=N
SYNTH_DIR=build/trial/lanesN``). The synthesis report gave:

=====  ====  ===========  ==========  ===================  ===================
LANES  Taps  Cells        Registers   Area with macros     Estimated slack
                                      (um2)                (ns)
=====  ====  ===========  ==========  ===================  ===================
3      18    27,611       5,320       1,705,026            +0.06
4      24    33,675       6,448       1,772,050            +0.02
5      30    39,434       7,576       1,838,724            +0.14
=====  ====  ===========  ==========  ===================  ===================

Each lane, with its six taps in both banks, six correlators and its share of
the transmit line, costs about 6,000 cells and 1,130 registers. The seven
macros take 1,410,376 um2 of the area. Placement adds taps, buffers and scan
twins (R02), and the lane count that brings the placed count nearest the
planned 36,000 is decided there.
