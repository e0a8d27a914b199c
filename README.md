# GFC feedback canceller

The GFC block cancels the transmit signal of a DTMB on-channel repeater that
leaks back into its receive antenna. Each input sample (2 x 12 bits at
15.12 Msps) has an echo estimate subtracted from it: the repeater's own
output, delayed by a programmable bulk delay of 4 to 255 samples and
convolved with a 24-tap complex loop estimate computed by four time-shared
MAC lanes. The residual is scaled by a complex gain, clipped and sent on
after a constant 7 cycles. During each PN420, PN595 or PN945 frame header
the residual is captured into six SRAMs and correlated with the local PN
sequence, and the tap estimate is updated and loaded at a sample boundary.
The block is one flat sky130hd level at 90.72 MHz with seven SRAM macros,
laid out in a full outline and in the narrowed outline of the next stepping.

Release 2.0 is a cost-down derivative with the same function and ports,
whose header capture packs its 24-bit words into two 2 KB SRAMs, in an
outline of its own with the three macros in one row along the south edge
(`doc/plan.rst` section 11, `doc/floorplan.rst` section 15). Release 2.0.1
(commit c7793fb) is its signed-off layout: `SIGNOFF PASS gfc_2k` in run
R25, and in the release run R26 beside releases 1.2 and 1.3, which
exited 0. Sign-off's
own clock skew figure and one global-route edge stay over the release's
targets (section Release 2.0).

Release 2.1 is release 2.0.1 with a `clk_smp` tree designed for the
outline: a root at the clock pin, a tree built from it with timing in
view, clock gates copied with their registers and hold repaired to a
derived margin (`doc/floorplan.rst` section 16). Its layout was signed
off in run R30 (`SIGNOFF PASS gfc_2k_clock`, layout of commit 9576312,
the same as release commit 62b9bed's); its release run is R32 (section
Release 2.1). The mean insertion delay fell from 4.106 to 3.222 ns at ss
and sign-off's skew figure from 0.269 to 0.200 ns; global routing leaves
4 edges over.

Release 2.1.1 is release 2.1 with three repairs, laid out once more: PN945
headers stepped with GB 20600-2006's PN511 generator, a register port that
acknowledges nothing while `rst_smp_n` is low, and SRAM address and mask
pins held to 0.5 ns. It was signed off in run R34 (`SIGNOFF PASS
gfc_2k_clock`, layout of commit 02a92e6, the same as commit 60bbca4's),
and its release run R36 at release commit 5759536 exited 0.
It is the only release that carries the repairs; releases 1.0 to 2.1 are
built at their own commits (section Releases at their own commits).
Global routing leaves 12 edges over, and sign-off's timer cannot hold the
SRAM pins to 0.5 ns, which the project's own check does.

![Routed block of release 1.2, full outline: MAC cluster and estimator in the west, capture SRAMs in the east, transmit history in the north-west](doc/images/gfc_full_route_small.png)

## Targets and results

The table gives release 2.1.1 from its sign-off run R34 (layout of
commit 02a92e6, the same as commit 60bbca4's), release 2.1 from its
sign-off run R30 (layout of commit
9576312, the same as release commit 62b9bed's), release 2.0.1 from its
sign-off run R25 (layout of commit c92dcf0, the same as release commit
c7793fb's), and release 1.3
from its release run R18 at commit c0d414a, full / narrowed where they
differ, with release 1.2 from R16 at commit 7488b03 beside it. Release
2.0's first cut (R21) is in `doc/floorplan.rst` section 15.6, and release
1.1's figures (R09) in `runs/README.rst`. Bench figures come from the
workload run inside the sign-off. Figures that rest on the SRAMs'
typical-only views (their paths, power and IR drop) are estimates.

| Target (specification or release job) | Limit | Release 2.1.1 (R34) | Release 2.1 (R30) | Release 2.0.1 (R25) | Release 1.3 (R18) | Release 1.2 (R16) | Source |
|---|---|---|---| --- |---|---|---|
| Power at the workload, typical corner | <= 68.0 mW (locked) | 47.93 mW (limit 52.0 mW); the project's power check 47.90 mW | 47.89 mW (limit 52.0 mW); the project's power check 47.87 mW | 48.70 mW (limit 52.0 mW); the project's power check 48.68 mW | 60.48 / 61.04 mW | 60.48 / 61.04 mW, of which 29.4 mW in the SRAMs | power |
| clk_smp setup, ss_100C_1v60, 5% OCV, 330 ps uncertainty | slack >= 0 | +1.314 ns | +1.277 ns | +1.155 ns | +0.355 / +0.418 ns | +0.355 / +0.418 ns | slack |
| Hold, ff_n40C_1v95, 50 ps uncertainty | slack >= 0 | +0.050 ns | +0.045 ns | +0.145 ns | +0.131 / +0.123 ns | +0.131 / +0.124 ns | slack |
| Clock gating setup and hold (enables at the gates) | slack >= 0 | met (included above) | met (included above) | met (included above) | met (included above) | met (included above) | slack |
| Scan shift mode, 25 MHz | slack >= 0 | setup +1.819 ns | setup +1.838 ns | setup +1.651 ns | setup +1.623 / +1.670 ns | setup +1.625 / +1.671 ns | slack |
| Throughput | 1 sample per 6 cycles | 6.0 cycles per sample | 6.0 cycles per sample | 6.0 cycles per sample | 6.0 cycles per sample | 6.0 cycles per sample | bench `workload` |
| Latency, constant | <= 7 cycles | 7 cycles in every run | 7 cycles in every run | 7 cycles in every run | 7 cycles in every run | 7 cycles in every run | bench |
| Tap load after the header's end | <= 8,192 cycles | 4,165 cycles at most | 4,165 cycles at most | 4,165 cycles at most | 4,165 cycles at most | 4,165 cycles at most | bench |
| Placed cells | about 36,000 | 35,230 at final (target of release 2.1: at most 36,000, hold buffers included), 480 spare cells included | 35,184 at final (target of release 2.1: at most 36,000, hold buffers included), 480 spare cells included | 37,816 at final (34,191 at placement), 480 spare cells included | 35,540 / 34,936, none added, removed, moved or resized | 35,540 / 34,936, 480 spare cells included | placement |
| Utilization after placement, standard cells over the core less macros and halos | 41% / 48% (47.8% in the plan), one point below allowed | 48.0% (its own placement, target 48%) | 47.8% (release 2.0's placement) | 47.8% (target 48%) | - (metal-only change, not placed again) | 40.8% / 47.3% | `place.rpt`, `make check-floorplan` |
| Utilization of the final layout | (reported) | 50.1% | 50.2% | 51.9% | 42.8% / 50.2% | 42.8% / 50.2% | `final.rpt` |
| Die area (locked goal) | <= 2,836,000 um2 | 1,827,065 um2, as 2.0.1 | 1,827,065 um2, as 2.0.1 | 1,827,065 um2 (limit 1,900,000), width over height 2.268 (2.0 to 2.4) | 2,835,683 / 2,693,561 um2 | 2,835,683 / 2,693,561 um2 | goals |
| Static IR drop per rail, SRAMs at 4 mW | <= 3% | 0.211% / 0.216% (3.8 / 3.9 mV) | 0.211% / 0.218% (3.8 / 3.9 mV) | 0.219% / 0.221% (3.9 / 4.0 mV), 2 KB SRAMs at 6 mW | 0.23% / 0.23% (4.1 / 4.2 mV) | 0.23% / 0.23% (4.1 / 4.2 mV) | ir |
| Signal layers | met1 to met4 | met1 to met4, none on met5 | met1 to met4, none on met5 | met1 to met4, none on met5 | met1 to met4, none on met5 | met1 to met4, none on met5 | routing |
| DRC, LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 in both | 0, clean, 0 in both | drc, lvs, antenna |
| Clock slew at tt_025C_1v80 | <= 150 ps | 122.8 ps | 120.6 ps | 111.7 ps | 93.8 / 87.6 ps | 93.8 / 87.6 ps | clocks |
| clk_smp skew at ss, sign-off's figure | within 0.25 ns (release 1.2 job) | 0.214 ns | 0.200 ns | **0.269 ns, over 0.25 ns (open)** | 0.171 / 0.219 ns | 0.171 / 0.219 ns | clocks |
| clk_smp register skew at ss, the project's report (flip-flops and SRAM clock pins) | within 0.25 ns | 0.244 ns | 0.217 ns | 0.244 ns | 0.216 / 0.223 ns | 0.215 / 0.223 ns | `make clock-tree-report` |
| clk_smp insertion delay at ss, mean over registers | (reported) | 3.329 ns (target of release 2.1: at most 3.4 ns) | 3.222 ns (target of release 2.1: at most 3.4 ns) | 4.106 ns | 3.009 / 3.488 ns | 3.009 / 3.488 ns | `make clock-tree-report` |
| Port-register skew | 3% of the period or 500 ps | 0.08 ns | 0.08 ns | 0.11 ns | 0.06 / 0.10 ns | 0.06 / 0.10 ns | clocks |
| Global-route overflow before detailed routing | none | **12 gcell edges, one track each (open)** | **4 gcell edges, one track each (open)** | **1 gcell edge, one track (open)** | - (only the 20 changed nets were routed again) | 0 / 2 gcell edges, one track over each | `grt.rpt` |
| Spare cells | groups over the logic | 480 cells in 32 groups | 480 cells in 32 groups | 480 cells in 32 groups | 7 of 480 used in each revision, 473 left | 480 cells in 32 groups in each revision | `doc/spares/` |
| Coverage, lines and branches | 90% | 100%, 97.1% | 100%, 97.1% | 100%, 97.1% | 100%, 97.0% (the same 11 branches) | 100%, 97.0%: the 11 branches left are the register file's write conditions taken false, which its clock gates leave unreachable (`doc/design_review.rst`, G-7) | coverage |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | mutants |
| Pins against release 1.0's abstract, each revision | identical | identical to release 2.0.1's abstract, 318 shapes (`make check-abstract-pins-2k`) | identical to release 2.0.1's abstract, 318 shapes (`make check-abstract-pins-2k`) | - (own outline) | identical, 372 / 357 shapes | identical, 372 / 357 shapes | `make check-abstract-pins` |
| West, east and south pins identical between revisions | identical | as 2.0.1 (the abstract's pins are 2.0.1's) | as 2.0.1 (`make check-pins-2k`) | each port on 1.3's edge, layer and order (`make check-pins-2k`) | 78 of 78; 45 north pins moved 57.12 um in order | 78 of 78; 45 north pins moved 57.12 um in order | `make check-pins` |
| Cells added, removed, resized, moved (release 1.3 job) | 0 | - | - | - | 0, 0, 0, 0 in both | - | frozen |
| Mask layers that differ from release 1.2 (release 1.3 job) | metal and via layers only | - | - | - | mcon, met1 to met4, via to via3 in both revisions | - | `make check-mask-layers` |
| Hand-off views of both revisions | readable without this machine | every view checked, plain SDC within 1 ps | every view checked, plain SDC within 1 ps | every view checked, plain SDC within 1 ps | every view checked, plain SDC within 1 ps of the project's timing | every view checked, plain SDC within 1 ps of the project's timing | `make check-views` |
| SRAM address and mask pin slew, every corner | <= 0.5 ns (release 2.1.1 job) | 0.325 ns at ss, the project's check (sign-off holds 1.5 ns: `tool:` row open) | - | - | - | - | `make check-macro-slew` |

Release 1.2 keeps the outline of RTL freeze, so that the top level keeps
the block's size and every pin. Its gated netlist is smaller, since the
clock gates replaced about 2,700 enable multiplexers, and it fills the
outline a little below the specification's 41% and 48%. The floorplan
check therefore allows a placed utilization one point below the target,
and both revisions pass it in R16. Utilization is standard-cell area
without taps over 985,405 um2 (full) and 843,808 um2 (narrowed) of free
core. Release 1.1's figures are R09's final cell areas over the same free
areas.

## Release 2.1.1

Release 2.1.1 is release 2.1 with three repairs, laid out once more with
release 2.1's outline, macros, pins and clock tree. It is built by `make
final RELEASE=2.1` below `build/gfc-2k-clock/` and signed off with
`signoff/gfc_2k_clock.toml`. It is the only release that carries the
repairs (section Releases at their own commits). Release 2.1.1 is commit
5759536; later commits change only records, documents and this README.

- PN945 headers: the mode-3 generator steps GB 20600-2006's PN511,
  1 + x^2 + x^7 + x^8 + x^9 (`doc/plan.rst` section 6.1). Releases up to
  2.1 stepped 1 + x^4 + x^9, another sequence of period 511, so a real
  PN945 header gave `STATUS.REF_INVALID` and no update. The locked
  reference model carries the standard's feedback, and the bench's PN945
  runs fail on the old generator. `make check-pn-gen` holds the RTL's
  chips of all three modes to figures of GB 20600-2006 typed into its
  bench, and fails on the old feedback (`make check-pn-gen-fails`).
- Register port in a sample-domain reset: the transfer control on
  `clk_reg` is reset by either reset through a synchronizer of its own,
  so `reg_ack` stays low while `rst_smp_n` is low, and a transfer that
  the reset cuts is carried out and acknowledged once after the release
  (`doc/interface.rst` section 5, design review DR-4). `make
  check-bridge-reset` sweeps `rst_smp_n` across a write's and a read's
  handshake in 3 ns steps with random clock phases, and fails on the RTL
  without the repair (`make check-bridge-reset-fails`).
- SRAM address and mask pins: held to 0.5 ns, the macro library's limit
  on its other pins, in place of the design's 1.5 ns. Sign-off's timer
  takes no limit on a pin (a pin-level `set_max_transition` stops it with
  "unsupported object type Pin"), so sign-off still holds these pins to
  1.5 ns, and `make check-macro-slew` holds them to 0.5 ns at ss, tt and
  ff on the final layout: the worst is 0.325 ns at ss
  (`signoff/pending`, `macro_pin_slew`, a `tool:` row).
- Layout: the placement starts anew from the repaired netlist. The flow
  builds release 2.1's tree without its balancing on the first global
  routes, and its repair aims at 1.0 ns of setup slack, which takes 139
  cells (`doc/floorplan.rst` section 16.7, trials in R33,
  `runs/r33_repair_layout.rst`).

Run R34 (`runs/r34_repair_signoff.rst`), `signoff run
signoff/gfc_2k_clock.toml --record` on the layout of commit 02a92e6 (final
DEF 60c6fb5bf946), gave `SIGNOFF PASS gfc_2k_clock: 29 passed`, with every
check run in full on the new RTL and netlist. Against release 2.1 (R30):
setup +1.314 against +1.277 ns, hold +0.050 against +0.045 ns, sign-off's
skew 0.214 against 0.200 ns, register skew 0.244 against 0.217 ns, mean
insertion delay 3.329 against 3.222 ns, 35,230 against 35,184 placed
cells and 47.93 against 47.89 mW (`runs/power/r34_repair.rst`). All of
release 2.1's targets are met but the overflow: global routing leaves 12
edges one track over, against 4 (`signoff/pending`). The hand-off views
give release 2.1.1's clock arcs (`doc/integration.rst` section 11):
`clk_smp` 3.102 to 3.346 ns at ss from an ideal edge, and `clk_reg` 0.51 ns
earlier than release 2.1's.

The release run R36 (`runs/r35_release.rst`), a clean checkout of 5759536
with an empty build folder running `make signoff SIGNOFF_FLAGS=--release`,
exited 0 after 51 minutes: R34's DEF, `SIGNOFF PASS gfc_2k_clock: 30
passed` with the record check, and every project check on release
2.1.1's RTL, bench and final layout, each with its failing case. An
earlier release run, R35, stopped on a release target that left out the
bench sources, which commit 5759536 writes.

![Routed block of release 2.1.1](doc/images/gfc_2k_repair_route_small.png)

## Release 2.1

Release 2.1 keeps release 2.0.1's RTL, bench, outline, macros, pins and
placement, and builds its `clk_smp` tree anew (`doc/floorplan.rst`
section 16). Release 2.1 is commit 62b9bed, where `make final
RELEASE=2.1` builds it below `build/gfc-2k-clock/` and its sign-off
configuration is `signoff/gfc_2k_clock.toml`. The commits after it up to
6c2d363 change only records, documents and this README; from 7865824 on,
main carries release 2.1.1's repairs (section Release 2.1.1).

- Root at the pin: the tree stage adds a one-row island with its taps to
  the pin channel and puts a fixed `clkbuf_16` right behind the
  `clk_smp` port, with its rails joined to the channel's straps
  (`flow/clock_root.tcl`). The clock input's load falls from 0.070 to
  0.013 pF.
- The tree builder builds from that root with timing in view under a skew
  limit of 0.15 ns, copies clock gates per cluster of their registers
  (119 gates become 196, each copy with the test enable), aims the leaves
  at 0.20 ns, and puts double spacing on the upper half of the tree's
  levels. No clock ECO is needed. The designed trunk and H-tree of the
  plan were tried and were slower (R27, `runs/r27_clock_tree.rst`).
- Hold is repaired to 0.05 ns, the margin that pairs of the flow's and
  sign-off's hold on the same layouts call for (`make hold-pairs`,
  section 16.5), in place of 0.15 ns: 185 hold buffers against 2,309.
- The same options build `clk_reg`'s tree, which grows from 18 to 23
  cells and arrives 0.20 ns later; the register port's input hold is the
  layout's worst at sign-off, +0.045 ns (design review C-4).

Run R30 (`runs/r30_2k_clock_signoff.rst`), `signoff run
signoff/gfc_2k_clock.toml --record` on the layout of commit 9576312
(final DEF 511312db6382), gave `SIGNOFF PASS gfc_2k_clock: 29 passed`.
Against release 2.0.1 (R25): mean insertion delay 3.222 against
4.106 ns, sign-off's skew 0.200 against 0.269 ns, 35,184 against 37,816
placed cells, 47.89 against 48.70 mW with the clock-tree cells at 6.08
against 6.92 mW (`runs/power/r30_2k_clock.rst`), setup +1.277 against
+1.155 ns, hold +0.045 against +0.145 ns. Global routing leaves 4 edges
over against 1 (`signoff/pending`). An earlier whole run of the same tree
with the root's taps apart, R29, failed LVS (the root's n-well had no
tap); the taps now abut the root.

The netlist changed in its clock trees and gate copies only. Sign-off's
equivalence, gate-level simulation, bench, coverage and mutant checks ran
on it, and the release run reruns the project's equivalence, scan shift and
four-state reset checks on the final netlist. The abstract's pins are
identical to release 2.0.1's (`make check-abstract-pins-2k`, with its
failing case), and the hand-off views give release 2.1's clock arcs
(`doc/integration.rst` section 10): `clk_smp` 3.017 to 3.234 ns at ss
from an ideal edge, against 3.403 to 3.648 ns.

The first release run, R31 (`runs/r31_release.rst`, a clean checkout of
1849520 with an empty build folder running `make signoff
SIGNOFF_FLAGS=--release`), gave `SIGNOFF PASS` for all six
configurations with the 1.2, 1.3 and 2.0.1 DEFs byte-identical, and
stopped with exit 2 when the project's equivalence check of release 2.1's
final netlist ended undecided on the tree builder's gate copies. Commit
62b9bed compares that netlist register by register, which proves it
equal. The release run R32, a clean checkout of 62b9bed run the same
way, exited 0 after 116 minutes: `SIGNOFF PASS` for `gfc_lp`,
`gfc_narrow_lp`, `gfc_metal`, `gfc_narrow_metal`, `gfc_2k` and
`gfc_2k_clock`, the 1.2, 1.3 and 2.0.1 DEFs byte-identical to R16's,
R18's and R25's, R30's DEF for 2.1, and every project check on releases
1.3, 2.0.1 and 2.1 passed.

![Routed block of release 2.1](doc/images/gfc_2k_clock_route_small.png)

## Release 2.0

Release 2.0 has release 1.3's function, ports and registers, `ID` and
`CTRL.RES_MUTE` included, and keeps the transmit history's 256 x 32 SRAM
and four MAC lanes. Its header capture holds the window in two
`sky130_sram_2kbyte_1rw1r_32x512_8` macros in place of six 1 KB macros.

- Memories: 1,365 words of 24 bits in 1,024 rows of 32 bits, interleaved
  between the two macros, so that a word across two rows is one access;
  PN595's 1,190-word window fits. Byte masks by word phase, the same
  four-cycle read latency, read-data registers beside the read pins, a
  clock gate per macro and port 1 held off (`doc/plan.rst` section 11).
  The specification and floorplan plan were reviewed before the RTL, and
  its four findings are fixed (`doc/design_review.rst` section 6).
- RTL: whole files in `rtl/gfc_2k/` (`gfc_capture.sv`,
  `gfc_sram_512x32.sv`, and release 1.3's `gfc_regfile.sv`, held to the
  1.3 patch by `make check-regfile-2k`), listed with the rest of `rtl/` in
  `design_2k.json`. `make check-capture-2k` is a unit bench of the buffer
  written from the specification.
- Outline: 2,035.50 x 897.60 um (1,827,065 um2 against 2,835,683 um2 for
  release 1.3's full outline), width over height 2.268, 47.8% after
  placement; the macros stand in one row along the south edge and the
  logic in one band above them (`doc/floorplan.rst` section 15).
- Build, at its commit: `make final RELEASE=2.0` (floorplan to routing,
  clock ECO, antenna stage, final), sign-off configuration
  `signoff/gfc_2k.toml`; `make signoff` builds it after releases 1.2 and
  1.3, which stay byte-identical (`make check-release-1.2`, `make
  check-release-1.3`).

### Release 2.0.1

Release 2.0.1 is commit c7793fb: release 2.0 signed off under the
corrected limits, with one more attempt at its two missed layout targets.
Later commits change only records, documents, the power table's default
assumptions and this README.

- Limits: the locked `gfc.limits.toml` now assumes power only for the
  transmit history's macro, and the 1 KB capture macro's 4 mW moved to
  `gfc_lp.limits.toml` and `gfc_narrow_lp.limits.toml` (commit 94a3f5a).
  The command now runs power and IR drop on release 2.0, and the three
  `tool:` rows left `signoff/pending`. Every commit from 94a3f5a on passes
  `signoff lock`; every earlier commit fails it on the three changed files,
  release 2.0's 69d41c3 and the 1.2 and 1.3 release commits among them
  (checked with `signoff lock` in checkouts of 53b7972, 69d41c3 and
  94a3f5a).
- Global routing joins the capture SRAMs' pin regions and ends each on the
  gcell line below the logic band, which took the overflow from 8 edges to
  1 (R23, `runs/r23_overflow.rst`).
- A clock ECO on the routed layout balances the `clk_smp` tree on the
  extracted wires: 17 delay buffers, 32 resized tree cells and 1,826 hold
  buffers (`flow/clock_eco.tcl`, R24, `runs/r24_clock_eco.rst`). The
  register skew fell from 0.285 to 0.244 ns, sign-off's skew figure from
  0.306 to 0.269 ns, and hold rose from +0.125 to +0.145 ns; setup fell
  from +1.170 to +1.155 ns on an estimator path. Cloning the tap-bank
  gates was tried and not kept.
- An antenna stage routes again each net that the open tool's antenna
  check lists, since the router's own check passed a tie net into an SRAM
  clock pin that sign-off fails (`flow/antenna_route.tcl`, `tools/README.rst`
  section 4).

Run R25 (`runs/r25_2k_signoff.rst`), `signoff run signoff/gfc_2k.toml
--record` on this layout, gave `SIGNOFF PASS gfc_2k: 29 passed`, with
48.70 mW at the workload against 52.0 mW (the project's `make power-check
RELEASE=2.0` gives 48.68 mW) and 0.221% of IR drop at most. The release run R26 (`runs/r26_release.rst`),
a clean checkout of c7793fb with an empty build folder running `make
signoff SIGNOFF_FLAGS=--release`, exited 0 after 101 minutes: it rebuilt
releases 1.2 and 1.3 with R16's and R18's DEFs and gave `SIGNOFF PASS` for
`gfc_lp` (30 passed), `gfc_narrow_lp`, `gfc_metal` and `gfc_narrow_metal`
(31 each) with R18's figures, rebuilt release 2.0.1 with R25's DEF and
gave `SIGNOFF PASS gfc_2k: 30 passed`, record included, and every project
check on releases 1.3 and 2.0.1 passed.

Changed from the first cut: setup is 15 ps less (+1.155 against
+1.170 ns, an estimator path), and is met with 1.155 ns to spare. The
layout was kept for its lower skew and overflow, with hold, DRC, LVS and
antennas no worse. Sign-off's skew figure (0.269 ns) and 1 global-route
edge stay over the targets in `signoff/pending`; release 2.1 meets the
skew target.

### Release 2.0, first cut

Release 2.0 is commit 69d41c3. Run R21 (`runs/r21_2k_signoff.rst`) gave
`SIGNOFF OPEN gfc_2k (not signed off): 26 passed; open: power, ir, goals`:
the locked `gfc.limits.toml` of then assumed a power for the 1 KB capture
macro, and the command refused an assumption for a macro that the layout
lacks. `make power-check RELEASE=2.0` stood in (48.47 mW, R20). Its
release run R22 (`runs/r22_release.rst`) gave `SIGNOFF PASS` for
`gfc_lp`, `gfc_narrow_lp`, `gfc_metal` and `gfc_narrow_metal` and ended
on `SIGNOFF FAIL gfc_2k: 27 passed; failed: power, ir, goals`, the three
`tool:` rows. Its register skew was 0.285 ns and its global route left 8
edges over (R19).

The locked bench's `registers` run fails on release 2.0 as on release 1.3
(`CTRL` reads back bit 7), and its other eleven runs pass (`make
check-locked-bench-2k`); the 1.3 bench passes in full.

## Release 1.3

Release 1.3 adds `CTRL.RES_MUTE` (bit 7): while it is 1, a residual alarm
also sets `STATUS.MUTE` at the edge that sets `STATUS.RES_HIGH`, with every
consequence of an oscillation mute (`doc/plan.rst` section 3.5,
`doc/interface.rst` sections 3.2, 4 and 5). With the bit at 0 the block
behaves exactly as release 1.2, and a host written for release 1.2 sees
bit 7 read back as written and nothing else. The change is made in the
metal layers of both revisions' release 1.2 layouts, from spare cells: no
cell is added, removed, moved or resized, and the base layers, pins,
outline and clock tree stay (`doc/floorplan.rst` section 14).

- At its commit, `rtl/`, `tb/` and the layout scripts stay at release
  1.2, so make rebuilds both 1.2 layouts (`make check-release-1.2` holds
  their DEFs to R16's). `eco/rtl.patch` and `eco/tb.patch` are the RTL and bench of the
  change, which make applies to copies under `build/gfc-eco/`; the patched
  bench fails on the 1.2 RTL (`make check-eco-bench-fails`).
- `flow/eco.tcl` runs on each revision's final 1.2 database. It finds the
  netlist points by query from named registers, takes seven spare cells
  (group 00, with the two inverters that take over weak drivers' nets from
  the group nearest each driver), joins the `CTRL` register's gated clock
  and the scan link from `control[0]` to `control[1]`, and routes the 20
  changed nets again with the fill in place. The two revisions differ in
  the two inverters only.
- The specification and spare plan were reviewed before the stage was
  committed, and the revised read path again after it
  (`doc/design_review.rst` section 5, M-1 to M-7).
- `make check-mask-layers` lists the GDS layers that differ between 1.2
  and 1.3 and fails unless they are metal and via layers: mcon, met1 to
  met4 and via to via3 in both revisions (`doc/integration.rst` section 8).

Whole sign-off runs of both 1.3 configurations, `signoff/gfc_metal.toml`
and `signoff/gfc_narrow_metal.toml`, passed and recorded their figures
(R17): `SIGNOFF PASS gfc_metal: 30 passed` and `SIGNOFF PASS
gfc_narrow_metal: 30 passed`, with `cells_added`, `cells_removed`,
`cells_resized` and `cells_moved` at 0 and no change of base layers, ports,
pins, pin order, outline or clock tree but the one new clock sink. Setup,
power (60.48 / 61.04 mW), IR drop and clock skew are those of release 1.2;
hold of the narrowed revision is +0.123 against +0.124 ns, and shift
setup 2 ps (full) and 1 ps (narrowed) less. The figures are in
`runs/r17_metal_eco.rst`.

Release 1.3 is commit c0d414a; later commits change only records and
documents. A clean checkout of it with an empty build folder ran `make
signoff SIGNOFF_FLAGS=--release` to the end in 57 minutes (run R18,
`runs/r18_release.rst`). It rebuilt both 1.2 layouts with R16's
DEFs, applied the ECO to both, and gave `SIGNOFF PASS gfc_lp: 30 passed`,
`SIGNOFF PASS gfc_narrow_lp: 31 passed`, `SIGNOFF PASS gfc_metal: 31
passed` and `SIGNOFF PASS gfc_narrow_metal: 31 passed`, with the same
figures as R17 and every project check passing on both 1.3 revisions.

![Spare cells used (red) and nets routed again (yellow) in release 1.3, full outline](doc/images/gfc_full_eco.png)


## Release 1.2

Release 1.2 draws less power on the same bench, with the function, the
ports, the outline, the macros and every pin of release 1.0 unchanged. The
RTL is release 1.1's with clock gates, and the layout of both revisions is
built anew from it.

- Clock gates with a test enable stop 3,061 of the 6,493 flip-flops in the
  cycles in which they do not load: the tap banks, the transmit line, the
  register file, the monitor, the canceller, the transmit history and the
  output stage's data (121 gates, `doc/plan.rst` section 8.1). Each SRAM's
  clock runs only in the cycles of its requests. Scan shift opens every
  gate, and each gate stays open in reset. The plan was reviewed before the
  RTL changed (`doc/design_review.rst` section 4).
- The clock tree is built without regard to the data paths and without the
  smallest clock buffer, which took the full outline's register skew from
  0.306 ns (release 1.0, routed) to 0.215 ns (`runs/r10_clock_tree.rst`).
- Density caps over the full outline's north strip and middle channel keep
  the correlators out of the two narrow ways past the capture array
  (`runs/r12_congestion.rst`).
- 32 groups of spare cells (480 cells) sit over the logic, three of them at
  the register file, the monitor and the output stage, with inputs tied and
  outputs open (`doc/floorplan.rst` section 12, `doc/spares/`).

Both revisions passed a whole sign-off run with their configurations,
`signoff/gfc_lp.toml` and `signoff/gfc_narrow_lp.toml`, which include the
locked 68 mW power limits (run R14, recorded with `--record`): `SIGNOFF
PASS gfc_lp: 29 passed` and `SIGNOFF PASS gfc_narrow_lp: 30 passed`. The
workload draws 60.48 mW in the full outline and 61.04 mW in the narrowed
one, against 80.08 and 81.22 mW in release 1.1. The narrowed revision
starts from the full outline's frozen netlist (`[frozen]` keeping logic,
ports, pins and pin order), and each revision's abstract keeps every pin of
release 1.0's. Release 1.2 is commit 7488b03: a clean checkout of it with
an empty build folder ran `make signoff SIGNOFF_FLAGS=--release` to the end
(run R16, `runs/r14_release.rst`): `SIGNOFF PASS gfc_lp: 30 passed` and
`SIGNOFF PASS gfc_narrow_lp: 31 passed`, record check included, and every project check passed
on both revisions. Its DEFs are byte-identical to R14's. An earlier release
run at d1bb2a3 (R15) passed both sign-offs and stopped at the floorplan
check's utilization bound: the smaller netlist of release 1.2 fills 47.3%
of the frozen narrowed outline, against a bound of 47.33%, half a point
below the plan's 47.8%. The bound is now one point below. The
commits after 7488b03 change only `doc/`, `runs/`, `signoff/pending` and
this README.

![Clock gates (teal squares) and spare groups (green) of release 1.2, full outline](doc/images/gfc_full_spares.png)

The power by unit and cell class before and after is in
`runs/power/r09_*.rst` and `runs/power/r16_*.rst`, made by
`make power-table` from each sign-off run (`runs/r14_release.rst`).

Release 1.2 and the releases before and after it are built at their own
commits (section Releases at their own commits).

## Release 1.1

Release 1.1 (commit e6b26eb, run R09) added a residual alarm for the host:
`RES_LIMIT` at 0x15, `STATUS.RES_HIGH` (bit 6) and `IRQ_EN` bit 6
(`doc/plan.rst` section 3.4, `doc/interface.rst`). It was an ECO on the
routed release 1.0 layout of each revision that moved and resized no 1.0
cell, with its own sign-off configurations (`gfc_eco`, `gfc_narrow_eco`),
and passed sign-off under the release bars from a clean checkout. Its
records are `runs/r08_eco.rst` and `runs/r09_release.rst`, and its layout
document is `doc/floorplan.rst` section 11. Its RTL and bench, with the
patches applied, are where this checkout's `rtl/` and `tb/` start, and the
ECO stage and its patches stay at its commit.

## Release 1.0

Release 1.0 of both revisions is commit 7d6f931, signed off under the
release bars from a clean checkout of that commit (run R07,
`runs/r07_release.rst`).

## Releases at their own commits

The RTL of main carries release 2.1.1's repairs, so `make signoff` builds
and signs off release 2.1.1 alone, and the targets of releases 1.2, 1.3
and 2.0 (`RELEASE=1.2`, `1.3`, `2.0`) now lay out the repaired RTL, not
the released layouts. Each released layout is rebuilt and signed off from
its own commit, where its layout scripts, ECO stages and DEF sums stand.
Releases 1.0 to 2.1 do not carry the repairs: their mode-3 generator is
1 + x^4 + x^9, and their register port can acknowledge a transfer while
`rst_smp_n` is low and then lose it or carry it out twice.

| Release | Commit | Rebuild and sign-off | Release run | `signoff lock` at that commit today |
|---|---|---|---|---|
| 1.0 | 7d6f931 | `git checkout 7d6f931 && make signoff SIGNOFF_FLAGS=--release` | R07 | fails: 7 of 7 locked files missing or changed |
| 1.1 | e6b26eb | the same at e6b26eb | R09 | fails: 7 of 7 |
| 1.2 | 7488b03 | the same at 7488b03 | R16 | fails: 6 of 7 |
| 1.3 | c0d414a | the same at c0d414a, with the metal ECO stage `flow/eco.tcl` | R18 | fails: 6 of 7 |
| 2.0.1 | c7793fb | the same at c7793fb, with the clock ECO stage `flow/clock_eco.tcl` | R26 | fails: `tb/gfc_model.sv` |
| 2.1 | 62b9bed | the same at 62b9bed | R32 | fails: `tb/gfc_model.sv` |
| 2.1.1 | 5759536 | `make signoff SIGNOFF_FLAGS=--release` | R36 | passes |

`signoff lock` was run in a checkout of each commit beside the lock. The
lock now holds the reference model with GB 20600-2006's PN945 generator,
which no earlier commit has, and releases 1.0 to 1.3 also lack the limits
and bench patch locked since. The whole release runs were not repeated at
those commits, so nothing else is known to differ from their records. The
ECO stages of releases 1.3 (`flow/eco.tcl`) and 2.0.1
(`flow/clock_eco.tcl`) and the DEF sums in `eco/` stay in the tree, and
neither `make signoff` nor `make ci` runs them; the patches in `eco/`
still give release 1.3's RTL and the bench of releases 1.3 and 2.x.

## Hand-off views

Each revision's views are written by `make views OUTLINE=full` or
`OUTLINE=narrow` into `build/gfc/<outline>/views/handoff/` and checked by
`make check-views` (`doc/integration.rst`). What release 1.2 gives the top
level anew is in `doc/integration.rst` section 7, and releases 2.0.1 and
2.1 are in sections 9 and 10, each built at its own commit. Release
2.1.1's views (`make views RELEASE=2.1`) are in section 11.

| View | File |
|---|---|
| GDS | `gfc.gds` |
| Abstract and pin definitions | `gfc.lef`, `gfc_pins.def` |
| Netlist, and netlist with supplies | `gfc.v`, `gfc_pwr.v` |
| Parasitics and timing views per corner | `gfc_<corner>.spef`, `gfc_<corner>.lib` |
| Constraints per mode, plain SDC | `gfc_func.sdc`, `gfc_shift.sdc` |

## Status

Closed:
- Specification, interface, design review (`doc/`), bit-exact reference
  model and self-checking bench, RTL of every unit at full size.
- Release 1.0 (R07) and release 1.1 (R09) of both revisions, each signed off
  under the release bars at its own commit.
- Release 1.2: clock gates and gated SRAM clocks reviewed before the RTL
  (`doc/design_review.rst` section 4), the bench of release 1.1 passing on
  the gated RTL, the clock tree, density caps and spare groups of both
  revisions, sign-off of both with the power limits (R14) and the release run
  (R16), with every project check: power tables, equivalence, scan shift,
  four-state reset, floorplan, pins, views, abstract pins, clock trees,
  spare lists.
- Release 1.3: `CTRL.RES_MUTE` specified and reviewed before the ECO
  stage (`doc/design_review.rst` section 5), its bench failing on the 1.2
  RTL and passing on the 1.3 RTL, the metal-only ECO of both revisions from
  seven spare cells, sign-off of both 1.3 configurations (R17) and the
  release run (R18) with every project check on both 1.3 revisions:
  equivalence, scan shift, four-state reset, floorplan and scan targets,
  pins, views, abstract pins, mask layers, power tables, clock trees.
- The utilization of both revisions against the specification's 41% and
  48%, and the cause of the narrowed tree's later clock
  (`doc/floorplan.rst` section 13.1).
- The project's own checks are each seen to fail on a damaged input.

- Release 2.0: specification and floorplan plan reviewed before the RTL,
  RTL, unit bench of the header buffer, layout in its own outline.
- Release 2.0.1: the corrected limits, sign-off of release 2.0 with every
  check passed, power and IR drop included (R25), the `clk_smp` register
  skew within 0.25 ns (0.244 ns), global-route overflow from 8 edges to 1,
  the antenna stage, and every project check on the final layout
  (equivalence, scan shift, four-state reset, floorplan, pin order against
  release 1.3, views, clock-tree report) in the release run R26.
- Release 2.1: the clock tree planned in `doc/floorplan.rst` section 16
  and reviewed (`doc/design_review.rst` section 7, C-1 to C-11), mean
  `clk_smp` insertion 3.222 ns (at most 3.4), register skew 0.217 ns and
  sign-off's skew 0.200 ns (at most 0.25), 35,184 placed cells (at most
  36,000), 47.89 mW (below 48.70), setup +1.277 ns (at least +1.155),
  hold met, sign-off R30 with every check passed, abstract pins identical
  to 2.0.1's, hand-off views with the 2.1 arcs (`doc/integration.rst`
  section 10), and the release run R32 with every project check on
  releases 1.3, 2.0.1 and 2.1.
- Release 1.3 bench: the recovery from an alarm mute with bad taps
  (`res_mute_recover`, finding M-2) and the other `clk_reg` phases
  (`make check-seeds`, seeds 2 to 17).
- Release 2.1.1: the PN945 generator of GB 20600-2006, with the locked
  model's PN945 runs failing on the old generator and passing on the new,
  and a unit check of all three generators against the standard's chips;
  the register port held in reset by either reset, with a bench that
  sweeps `rst_smp_n` across a write and a read and fails without the
  repair; the SRAM address and mask pins within 0.5 ns on the new layout
  (0.325 ns at ss); ten port behaviours written into the interface and
  plan; release 2.1's targets met on the new layout but the overflow;
  sign-off R34 with every check passed; hand-off views with the 2.1.1
  arcs (`doc/integration.rst` section 11); the release run R36 with every
  project check.

Open:
- Release 2.1.1: global routing leaves 12 gcell edges one track over the
  adjusted capacity in the logic band (`grt_overflow_2k_clock`,
  `doc/floorplan.rst` section 16.7), against the target of none and the 4
  of release 2.1; detailed routing completes them with no violation.
- Release 2.1.1: sign-off holds the SRAM address and mask pins to the
  design's 1.5 ns, since its timer takes no limit on a pin
  (`macro_pin_slew`, a `tool:` row in `signoff/pending`); `make
  check-macro-slew` holds them to 0.5 ns in its place (0.325 ns at ss).
- Releases 1.0 to 2.1 do not carry release 2.1.1's repairs: their PN945
  headers never give a valid reference, and their register port can
  acknowledge a transfer while `rst_smp_n` is low (section Releases at
  their own commits).
- Release 2.0.1: sign-off's own `clk_smp` skew figure is 0.269 ns against
  0.25 ns (`clock_skew_2k`), and global routing leaves 1 gcell edge one
  track over its reserve (`grt_overflow_2k`). Release 2.1 meets the skew
  target on the same outline.
- The locked bench's `registers` run fails on releases 1.3, 2.0, 2.1 and
  2.1.1, whose `CTRL` reads back bit 7 (`signoff/pending`,
  `locked_bench_2k`).
- With seed 8 the `fade` run fails in the project's simulator: the faded
  header passes the reference validity rule under noise (`signoff/pending`,
  `bench_seed_8`, `doc/design_review.rst` section 8).
- The lock now holds the reference model with GB 20600-2006's PN945
  generator, so `signoff lock` fails at every release commit before
  release 2.1.1 (section Releases at their own commits).
- Global routing of the narrowed revision leaves 2 gcell edges one track
  over the adjusted capacity before detailed routing (the full outline
  none), against the job's aim of none; detailed routing routes them with
  no violation (`signoff/pending`, `runs/r13_layout.rst`).
- Releases 1.0 to 2.1 were not rebuilt at their commits after these
  changes; only their lock check was run there.
- A stuck-open register-file gate would not be seen by the bench, since the
  write still selects the data (`doc/design_review.rst`, G-7); no such
  mutant survived the sign-off's draw.
- Release 1.3: with `RES_MUTE` at 1 a mute clear does not recover a
  failing canceller, since the next window mutes again before any update
  can land; the host must clear `RES_MUTE` first (`doc/interface.rst`
  section 3.2, review finding M-2), as `res_mute_recover` now plays. The
  1.3 bench's other weak points are listed in `doc/design_review.rst`
  section 5.
- The two revisions of release 1.3 use different spare inverters for the
  trip and alarm nets (`doc/floorplan.rst` section 14.2), so their
  netlists differ in those two cells.
- The limits of the design listed in `doc/design_review.rst` section 8
  (held-chip coupling, PN595 leakage, pulse table range), and what the
  checks of release 2.1.1's repairs leave untested there.
- The bench's weak points for the residual alarm, listed in
  `runs/r08_eco.rst`: the interrupt is not checked to the cycle, and a
  limit raised exactly at the loading edge is not tested.

## Use

The landing checks run with `make ci` (this is the test command; `.ci/run`
calls it). The targets of releases 1.2, 1.3 and 2.0 lay out main's RTL,
which carries release 2.1.1's repairs, not the released layouts. They need the installed sign-off command `signoff`, which is the
project's sign-off and is not part of this repository, the sky130A kit in
`$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools
listed with their versions in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make ci` | release 2.0's bench with coverage and mutants, the 1.2 and 1.3 benches side by side; the 1.3 bench on the 1.2 RTL, where it must fail, and with seeds 2 to 17; the locked bench on the 2.0 RTL; the 2.0 register file and header buffer checks; four-state reset on the 1.2, 1.3 and 2.0 RTL; the PN generator's and the reset sweep's benches, each with its failing case; the mask script's and power table's failing inputs; the place stage's gates on the full outline; synthesis and placement of release 2.0 with equivalence, scan shift, early sign-off and the floorplan check with its failing case |
| `make synth` | netlist in `build/gfc/synth/` |
| `make place OUTLINE=full` or `narrow` | placed layout in `build/gfc/<outline>/place/` |
| `make final OUTLINE=full` or `narrow` | routed layout, netlist, SPEF and GDS in `build/gfc/<outline>/final/` |
| `make views OUTLINE=full` or `narrow` | hand-off views in `build/gfc/<outline>/views/handoff/` |
| `make signoff` | release 2.1.1 to GDS, its sign-off (`SIGNOFF_FLAGS=--release` for a release) and every project check on its RTL, bench and final layout; it fails at the end unless `gfc_2k_clock` is signed off |
| `make final RELEASE=2.0`, `make views RELEASE=2.0` | release 2.0's layout in `build/gfc-2k/2k/`, and its hand-off views |
| `make final RELEASE=2.1`, `make views RELEASE=2.1` | release 2.1.1's layout in `build/gfc-2k-clock/2k/`, and its hand-off views |
| `make check-pn-gen`, `make check-bridge-reset`, `make check-macro-slew RELEASE=2.1` | the PN chips of all three modes against GB 20600-2006; register transfers cut by `rst_smp_n`; the SRAM address and mask pins' slew at every corner; each with a `-fails` target that must fail |
| `make check-abstract-pins-2k`, `make hold-pairs RELEASE=2.1`, `make clock-parts RELEASE=2.1` | 2.1.1's abstract pins against 2.0.1's; the flow's and sign-off's hold per endpoint; the parts of the mean `clk_smp` arrival (`PARTS_CORNER`, `IDEAL_PIN=1`) |
| `make check-floorplan RELEASE=2.1`, `make check-root-row-fails` | the floorplan check with the clock root row, and its failing case |
| `make doc-images RELEASE=2.1` | the layout pictures of a release into `doc/images/` |
| `make check-pins-2k`, `make check-capture-2k`, `make check-locked-bench-2k`, `make check-seeds` | 2.0 pin edges and order against release 1.3; the header buffer's unit bench; the locked bench on the 2.0 RTL; the 1.3 bench with other seeds |
| `make final RELEASE=1.3 OUTLINE=full` or `narrow` | release 1.3 of a revision: the ECO stage on release 1.2's final layout and the final stage, in `build/gfc-eco/<outline>/` |
| `make check-mask-layers OUTLINE=full` or `narrow` | the GDS layers that differ between releases 1.2 and 1.3, held to the metal and via layers |
| `make check-release-1.2`, `make check-release-1.3`, `make check-eco-bench-fails` | the rebuilt 1.2 and 1.3 DEFs against R16's and R18's; the 1.3 bench on the 1.2 RTL, which must fail |
| `make power-table`, `make power-estimate` | power by unit and class from a sign-off run; power of an unrouted stage |
| `make power-check RELEASE=2.0 POWER_RUN=build/signoff/gfc_2k` | workload power and static IR drop of a final layout with a sign-off run's activity and typical parasitics, held to the release's limits; it stood in for the sign-off's power and IR checks while they could not run on release 2.0, and is now set beside them (`runs/r20_power_check.rst`, `runs/r25_2k_signoff.rst`) |
| `make clock-tree-report TREE_STAGE=cts` or `final` | insertion delay, skew and clock slew of a stage's trees |
| `make spares` | the spare cells of a final layout with their places, and their picture |
| `make check-floorplan`, `make check-pins`, `make check-abstract-pins` | floorplan and scan targets; pin identity between the outlines; each abstract against release 1.0's pins |
| `make check-reset-x`, `make check-scan` | four-state reset check; scan shift through every chain |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with release 2.1.1's repairs; `rtl/gfc_2k/` holds release 2.0's own files |
| `tb/` | self-checking testbench and bit-exact reference model, locked |
| `eco/` | release 1.3: RTL and bench patches, the design file that names their copies, and the sums of release 1.2's DEFs |
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout flow |
| `flow/` | floorplan, power grid, scan, placement, spare, clock tree, routing and report scripts |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `checks/` | the project's own checks (reset, scan shift, PN generator, register transfers in reset, power table, power and IR limits, abstract pins) and the landing targets |
| `signoff/` | sign-off configurations of both revisions of releases 1.2 and 1.3, of release 2.0.1 (`gfc_2k`) and of releases 2.1 and 2.1.1 (`gfc_2k_clock`), and the locked limits; `pending` lists what is still missed |
| `doc/` | specification (`plan.rst`), interface, layout, design review, integration, spare lists |
| `runs/` | table and records of the runs that decided something, and the power tables |
