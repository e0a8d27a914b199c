.. ===========================================================================
.. README.rst : table of layout and sign-off runs
.. ===========================================================================

====
Runs
====

Each row is one run that decided something. Figures are at ss_100C_1v60 for
setup and ff_n40C_1v95 for hold; placement figures are with ideal clocks.
Overflow is the placer's density overflow at placement, and at the
global-route and final stages the number of gcell edges that global routing
left over its adjusted capacity. Area is the standard-cell area without
taps. A dash is a figure that the stage does not give.

====  ======================  =====  ========  ========  =========  ========  ===  ==========  ===================
Run   Commit / netlist        Stage  WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)  Record
====  ======================  =====  ========  ========  =========  ========  ===  ==========  ===================
R00   90eeaa4 / 3 netlists    synth  +0.02     -         -          -         -    361,674     r00_trial_synthesis
R01   18747ca / ff5035b8619a  place  -1.598    -6.688    -          0.0994    -    522,183     r01_first_placement
R02a  f229c6e / 7f817e6b3bb4  place  -2.763    -39.58    -          0.0993    -    427,566     r02_density
R02b  f229c6e / 7f817e6b3bb4  place  +0.198    0.000     -          0.0990    -    422,318     r02_density
R03a  1f64106 / be940a4181a4  place  -0.063    -0.138    -          0.099     -    423,000     r03_first_route
R03b  1f64106 / be940a4181a4  final  +0.753    0.000     +0.133     8         0    441,649     r03_first_route
R04   2dbd71c / be940a4181a4  final  +0.816    0.000     +0.122     8         0    441,649     r04_signoff
R05   f669ff9 / frozen R04    final  +0.443    0.000     +0.131     455       0    435,613     r05_narrow
R06a  39d97d2 / be940a4181a4  final  +0.666    0.000     +0.119     4         0    436,061     r06_closure
R06b  8c506d6 / frozen R06a   final  +0.929    0.000     +0.133     2         0    437,719     r06_closure
R07a  7d6f931 / be940a4181a4  final  +0.666    0.000     +0.119     4         0    436,061     r07_release
R07b  7d6f931 / frozen R07a   final  +0.929    0.000     +0.133     2         0    437,719     r07_release
R08a  227c8e6 / ECO on R07a   eco    +0.504    0.000     +0.119     -         0    437,342     r08_eco
R08b  227c8e6 / ECO on R07b   eco    +0.929    0.000     +0.122     -         0    439,047     r08_eco
R09a  e6b26eb / ECO on R07a   eco    +0.504    0.000     +0.119     -         0    437,342     r09_release
R09b  e6b26eb / ECO on R07b   eco    +0.929    0.000     +0.122     -         0    439,047     r09_release
R10   379a16c / be940a4181a4  cts    +0.572    0.000     +0.150     -         -    -           r10_clock_tree
R11   9f99a66 / 31,517 cells  cts    +0.174    0.000     +0.150     -         -    428,368     r11_gating
R12a  cdbb44b / 87cbdebc7c17  grt    +0.297    0.000     +0.150     1142      -    431,117     r12_congestion
R12j  434c473 / 87cbdebc7c17  grt    +0.220    0.000     +0.150     1         -    421,776     r12_congestion
R13   021c768 / 31,243 cells  final  +0.299    0.000     +0.122     1142      0    431,320     r13_layout
R14a  95b491c / 15164e9e39df  final  +0.355    0.000     +0.131     0         0    421,758     r14_release
R14b  95b491c / frozen R14a   final  +0.418    0.000     +0.124     2         0    423,551     r14_release
R15a  d1bb2a3 / 15164e9e39df  final  +0.355    0.000     +0.131     0         0    421,758     r14_release
R15b  d1bb2a3 / frozen R15a   final  +0.418    0.000     +0.124     2         0    423,551     r14_release
R16a  7488b03 / 15164e9e39df  final  +0.355    0.000     +0.131     0         0    421,758     r14_release
R16b  7488b03 / frozen R16a   final  +0.418    0.000     +0.124     2         0    423,551     r14_release
R17a  5235d40 / ECO on R16a   eco    +0.355    0.000     +0.131     -         0    421,758     r17_metal_eco
R17b  5235d40 / ECO on R16b   eco    +0.418    0.000     +0.123     -         0    423,551     r17_metal_eco
R18a  c0d414a / ECO on R16a   eco    +0.355    0.000     +0.131     -         0    421,758     r18_release
R18b  c0d414a / ECO on R16b   eco    +0.418    0.000     +0.123     -         0    423,551     r18_release
R19a  b49e4c8 / 2c65778a9f8a  final  +0.650    0.000     +0.126     7         0    429,164     r19_skew_overflow
R19c  d98bdff / 2c65778a9f8a  final  +0.500    0.000     +0.129     8         0    429,651     r19_skew_overflow
R20   fe05251 / 2c65778a9f8a  final  +0.650    0.000     +0.126     7         0    429,164     r20_power_check
R21   e9642be / 2c65778a9f8a  final  +1.170    0.000     +0.125     8         0    429,651     r21_2k_signoff
R22   69d41c3 / 2c65778a9f8a  final  +1.170    0.000     +0.125     8         0    429,651     r22_release
R23a  scratch / 2c65778a9f8a  grt    +0.409    0.000     +0.142     8         -    429,546     r23_overflow
R23b  ac27d99 / 2c65778a9f8a  grt    +0.581    0.000     +0.146     1         -    429,602     r23_overflow
R23c  scratch / 2c65778a9f8a  grt    +0.993    0.000     +0.149     6         -    429,162     r23_overflow
R24a  scratch / 2c65778a9f8a  final  +0.510    0.000     +0.129     8         0    -           r24_clock_eco
R24g  scratch / 2c65778a9f8a  final  +0.461    0.000     +0.103     1         0    -           r24_clock_eco
R24i  6bf2f26 / 2c65778a9f8a  final  +0.383    0.000     +0.149     1         0    437,157     r24_clock_eco
R24j  scratch / 2c65778a9f8a  final  +0.324    0.000     +0.148     5         0    -           r24_clock_eco
R25   c92dcf0 / 2c65778a9f8a  final  +1.155    0.000     +0.145     1         0    437,157     r25_2k_signoff
R26   c7793fb / 2c65778a9f8a  final  +1.155    0.000     +0.145     1         0    437,157     r26_release
R27a  scratch / 2c65778a9f8a  final  +0.852    0.000     +0.073     4         0    -           r27_clock_tree
R27b  scratch / 2c65778a9f8a  final  +0.892    0.000     +0.077     4         0    -           r27_clock_tree
R27c  scratch / 2c65778a9f8a  final  +0.984    0.000     +0.057     4         0    -           r27_clock_tree
R27d  5a795df / 2c65778a9f8a  final  +1.092    0.000     +0.058     4         0    422,725     r27_clock_tree
R29   5a795df / 2c65778a9f8a  final  +1.277    0.000     +0.045     4         0    422,725     r30_2k_clock_signoff
R30   9576312 / 2c65778a9f8a  final  +1.277    0.000     +0.045     4         0    422,725     r30_2k_clock_signoff
R31   1849520 / 2c65778a9f8a  final  +1.277    0.000     +0.045     4         0    422,725     r31_release
R32   62b9bed / 2c65778a9f8a  final  +1.277    0.000     +0.045     4         0    422,725     r31_release
R33a  scratch / a4b102294e9b  final  +0.318    0.000     +0.054     10        0    419,226     r33_repair_layout
R33b  scratch / a4b102294e9b  final  +0.497    0.000     +0.054     17        0    419,044     r33_repair_layout
R33d  02a92e6 / a4b102294e9b  final  +1.116    0.000     +0.054     12        0    421,950     r33_repair_layout
R34   60bbca4 / a4b102294e9b  final  +1.314    0.000     +0.050     12        0    421,950     r34_repair_signoff
R36   5759536 / a4b102294e9b  final  +1.314    0.000     +0.050     12        0    421,950     r35_release
====  ======================  =====  ========  ========  =========  ========  ===  ==========  ===================

R27a to R27d are the whole-flow trials F1, F9, F14 and F16 of
``r27_clock_tree.rst``, with the flow's own final figures; R27d is the
tree of release 2.1, whose final DEF differs from R30's only in the root
row's taps. R29 and R30 give sign-off's figures. R28, a whole sign-off
whose build folder was rebuilt while it ran, decided nothing and has no
row (``r30_2k_clock_signoff.rst``). R31 and R32, the release runs of 2.1,
give release 2.1's sign-off figures (``r31_release.rst``). R33a, R33b and
R33d are release 2.1.1's layout trials L1, A and D with the flow's own
final figures, and R34 is its sign-off (``r34_repair_signoff.rst``).
R35, its first release run, stopped before any figure of its own and has
no row; R36 gives release 2.1.1's sign-off figures (``r35_release.rst``).
