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

![Routed block, full outline: MAC cluster and estimator in the west, capture SRAMs in the east, transmit history in the north-west](doc/images/gfc_full_route_small.png)

## Release 1.1

Release 1.1 adds a residual alarm for the host: `RES_LIMIT` at 0x15
(reset 0xFFFF), `STATUS.RES_HIGH` (bit 6, W1C), set 9 `clk_smp` cycles after
a window's last sample when the window's new `PWR_RES` is above the limit,
and its interrupt enable, `IRQ_EN` bit 6 (`doc/plan.rst` section 3.4,
`doc/interface.rst`). Ports, latency, throughput and every other register
are unchanged. The change is an ECO on the routed release 1.0 layout of
each revision that moves and resizes no 1.0 cell (`doc/floorplan.rst`
section 11): 19 scan flip-flops, 92 gates and 9 repair buffers, placed in
free sites next to the register file. The ECO removed and routed again
the wires of 106 (full) and 108 (narrowed) nets; sign-off counts 373 and
412 nets whose wires differ, since the router also moves neighbouring
wires. The RTL and bench changes are the patches `eco/rtl.patch`
and `eco/tb.patch`, so `rtl/` and `tb/` stay at release 1.0.

Both revisions of release 1.1 passed a whole sign-off run with their own
configurations, `signoff/gfc_eco.toml` and `signoff/gfc_narrow_eco.toml`
(run R08 at commit 227c8e6, recorded with `--record`,
`runs/r08_eco.rst`): `SIGNOFF PASS gfc_eco: 30 passed` and `SIGNOFF PASS
gfc_narrow_eco: 30 passed`, with `[frozen]` from each revision's 1.0 DEF
keeping ports, pins, pin order, outline, placement and the clock tree (the
19 new sinks excepted), and `equiv` and `rtl` proving the ECO netlist
against the patched RTL.

Release 1.1 of both revisions is commit e6b26eb. A clean checkout of that
commit with an empty build folder gave SIGNOFF PASS for both revisions with
`make signoff SIGNOFF_FLAGS=--release` (run R09, `runs/r09_release.rst`),
record check included, with the same layouts and figures as R08, and every
project check passed. The commits after it change only `doc/`, `runs/` and
this README.

`make final RELEASE=1.1 OUTLINE=full` (or `narrow`) builds a revision of
release 1.1 in `build/gfc-eco/<outline>/`, `make views RELEASE=1.1` its
hand-off views, and `make signoff` both revisions with all checks. What
the top level takes anew is in `doc/integration.rst` section 6: the abstract
and pin DEF are byte-identical to release 1.0, the GDS, netlists,
parasitics and timing views are new, and test patterns must be generated
again. The new cells of each revision, with their places, are listed in
`doc/eco/` and shown in red below (full outline; repair buffers orange,
scan links yellow).

![New cells of release 1.1 near the register file, full outline](doc/images/gfc_full_eco_zoom.png)

## Release 1.0

Release 1.0 of both revisions is commit 7d6f931, signed off under the
release bars from a clean checkout of that commit (run R07,
`runs/r07_release.rst`). Its RTL, bench and layout stages are unchanged in
this checkout, so `make final OUTLINE=full` and `OUTLINE=narrow` (the
default `RELEASE=1.0`) rebuild its layouts in `build/gfc/`, and `make
check-release-1.0`, which `make signoff` runs, holds both DEFs to the
SHA-256 sums of R07 (`eco/release-1.0.sha256`, 87f59f92509c... full,
8fe5f0eb811c... narrowed); they matched in R08. `make signoff-1.0` runs
the sign-off command and the project's checks on release 1.0 from this
checkout; it was not run after commit 7d6f931, where `make signoff` did
the same (R07). Its views are built by `make views OUTLINE=full` or
`OUTLINE=narrow` into `build/gfc/<outline>/views/handoff/`.

| View | File |
|---|---|
| GDS | `gfc.gds` |
| Abstract and pin definitions | `gfc.lef`, `gfc_pins.def` |
| Netlist, and netlist with supplies | `gfc.v`, `gfc_pwr.v` |
| Parasitics and timing views per corner | `gfc_<corner>.spef`, `gfc_<corner>.lib` |
| Constraints per mode, plain SDC | `gfc_func.sdc`, `gfc_shift.sdc` |

## Targets and results

The table gives release 1.1 from R08, full / narrowed where they differ,
with release 1.0 from R07 beside it. Bench figures come from the workload
run inside R08. Figures that rest on the SRAMs' typical-only views (their
paths, power and IR drop) are estimates.

| Target (specification) | Limit | Release 1.1 (R08) | Release 1.0 (R07) | Source |
|---|---|---|---|---|
| clk_smp setup, ss_100C_1v60, 5% OCV, 330 ps uncertainty | slack >= 0 | +0.504 / +0.929 ns | +0.666 / +0.929 ns | slack |
| clk_reg setup, 600 ps uncertainty | slack >= 0 | met (included above) | met | slack |
| Hold, ff_n40C_1v95, 50 ps uncertainty | slack >= 0 | +0.119 / +0.122 ns | +0.119 / +0.133 ns | slack |
| Scan shift mode, 25 MHz | slack >= 0 | setup +0.504 / +0.949 ns | +1.719 / +2.017 ns | slack |
| Throughput | 1 sample per 6 cycles | 6.0 cycles per sample | 6.0 | bench `workload` |
| Latency, constant | <= 7 cycles | 7 cycles in every run | 7 | bench |
| Tap load after the header's end | <= 8,192 cycles | 4,165 cycles at most | 4,165 | bench |
| Placed cells | about 36,000 | 38,233 / 37,367 | 38,113 / 37,247 | placement |
| Die area (locked goal) | <= 2,836,000 um2 | 2,835,683 / 2,693,561 um2 | the same | goals |
| Static IR drop per rail, SRAMs at 4 mW | <= 3% | 0.29% / 0.32% (5.2 / 5.8 mV) | 0.29% / 0.32% | ir |
| Signal layers | met1 to met4 | met1 to met4, none on met5 | the same | routing |
| DRC, LVS, antennas | clean | 0, clean, 0 in both | the same | drc, lvs, antenna |
| Clock slew at tt_025C_1v80 | <= 150 ps | 147.9 / 129.3 ps | met | clocks |
| Port-register skew | 3% of the period or 500 ps | 0.20 / 0.08 ns | 0.21 / 0.07 ns | clocks |
| Power at the workload | (no limit) | 80.1 / 81.2 mW, of which 32.3 mW in the SRAMs | 80.0 / 81.1 mW | power |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 99.5% | coverage |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | the same | mutants |
| ECO: 1.0 cells moved, resized, removed | none (`[frozen]`) | 0, 0, 0; 120 added in each revision | - | frozen |
| West, east and south pins identical between revisions | identical | 78 of 78; 45 north pins moved 57.12 um in order | the same | `make check-pins` |
| Hand-off views of both revisions | readable without this machine | every view checked, plain SDC within 1 ps of the project's timing | the same | `make check-views` |

The setup slack of the full outline fell by 0.16 ns because the read data
of the register port now passes the new OR gate before `u_bridge.read_hold`.
That path is bounded by the register crossing's 10 ns maximum delay in both
modes, which is also why the shift-mode slack now equals the functional one.

## Status

Closed:
- Specification, interface, design review (`doc/`), bit-exact reference model
  and self-checking bench, RTL of every unit at full size; RTL freeze of
  release 1.0 at commit 1f64106, and the outline derived from it
  (`doc/plan.rst` section 10), locked as the die-area goal.
- Release 1.0 of both revisions (R07, SIGNOFF PASS under the release bars),
  rebuilt here to the same DEFs.
- Release 1.1: the residual alarm, reviewed before its RTL (twelve cases,
  `doc/design_review.rst` section 3), specified, modelled and tested
  (`res_alarm`, which fails on the 1.0 RTL: `make check-eco-bench-fails`),
  and put into both revisions by the ECO stage; SIGNOFF PASS for both in
  R08, and under the release bars from a clean checkout in R09, with the
  project's checks on both (scan shift, four-state reset, equivalence,
  floorplan and scan targets, pin identity, hand-off views).
- The project's own checks are each seen to fail on a damaged input,
  release 1.0's DEF sums included.

Open:
- `make signoff-1.0` was not run after release 1.0's own commit; this
  checkout only rebuilds release 1.0 and compares its DEFs with R07.
- The limits of the design listed in `doc/design_review.rst` section 4
  (held-chip coupling, PN595 leakage, pulse table range).
- Global routing of release 1.0 left a few gcell edges one track over its
  adjusted capacity (4 full, 2 narrowed), which detailed routing cleared
  (`runs/r06_closure.rst`); the ECO routes incrementally on that state.
- The bench's weak points for the alarm, listed in `runs/r08_eco.rst`: the
  interrupt is not checked to the cycle, and a limit raised exactly at the
  loading edge is not tested.

## Use

The landing checks run with `make ci` (this is the test command; `.ci/run`
calls it). They need the installed sign-off command `signoff`, which is the
project's sign-off and is not part of this repository, the sky130A kit in
`$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools
listed with their versions in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make ci` | bench, coverage and mutants of release 1.0; bench of release 1.1 and its alarm test failing on the 1.0 RTL; reset and scan checks; synthesis and placement of release 1.0; equivalence; early sign-off; floorplan check |
| `make synth` | netlist in `build/gfc/synth/` |
| `make place OUTLINE=full` or `narrow` | placed layout in `build/gfc/<outline>/place/` |
| `make final OUTLINE=full` or `narrow` | routed layout, netlist, SPEF and GDS in `build/gfc/<outline>/final/` |
| `make views OUTLINE=full` or `narrow` | hand-off views in `build/gfc/<outline>/views/handoff/` |
| `make check-views OUTLINE=full` or `narrow` | checks of the hand-off views, including the plain SDC's timing |
| `make final RELEASE=1.1 OUTLINE=full` or `narrow` | release 1.1: the ECO on release 1.0's final layout, in `build/gfc-eco/<outline>/` |
| `make views RELEASE=1.1 OUTLINE=full` or `narrow` | hand-off views of release 1.1 |
| `make signoff` | both revisions of both releases to GDS, release 1.0 held to its DEF sums, the sign-off command and the project's own checks on release 1.1 (`SIGNOFF_FLAGS=--release` for a release) |
| `make signoff-1.0` | the sign-off command and the project's own checks on release 1.0 |
| `make check-release-1.0` | the rebuilt release 1.0 DEFs against the sums of its release run |
| `make check-floorplan`, `make check-pins` | floorplan and scan targets; pin identity between the outlines |
| `make check-reset-x`, `make check-scan` | four-state reset check; scan shift through every chain |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `tb/` | self-checking testbench and bit-exact reference model of release 1.0 |
| `eco/` | release 1.1: RTL and bench patches, the ECO's patch logic, the design file of the patched sources, release 1.0's DEF sums |
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout flow |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `checks/` | the project's own checks (reset, scan shift) and the landing targets |
| `signoff/` | sign-off configurations of both releases and the locked limits; a `pending` file would list what is not met, and there is none |
| `doc/` | specification (`plan.rst`), interface, layout, design review, integration |
| `runs/` | table and records of the runs that decided something |
