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

## Release 1.0

Release 1.0 of both revisions is commit 7d6f931. A clean checkout of that
commit with an empty build folder gave SIGNOFF PASS for both revisions with
`make signoff SIGNOFF_FLAGS=--release` (run R07, `runs/r07_release.rst`),
with the same layouts and figures as R06. The commits after it change only
`doc/`, `runs/` and this README, and the integration notes of the release
are those of the newest commit. The hand-off views of each
revision are built by `make views OUTLINE=full` or `OUTLINE=narrow` into
`build/gfc/<outline>/views/handoff/` and checked by `make check-views`:

| View | File |
|---|---|
| GDS | `gfc.gds` |
| Abstract and pin definitions | `gfc.lef`, `gfc_pins.def` |
| Netlist, and netlist with supplies | `gfc.v`, `gfc_pwr.v` |
| Parasitics and timing views per corner | `gfc_<corner>.spef`, `gfc_<corner>.lib` |
| Constraints per mode, plain SDC | `gfc_func.sdc`, `gfc_shift.sdc` |

`doc/integration.rst` gives their use. Open at the release: the design
limits of `doc/design_review.rst` section 3, and the few gcell edges that
global routing leaves one track over (see Status).

## Targets and results

Both revisions are signed off: `signoff run signoff/gfc.toml` (full
outline) and `signoff run signoff/gfc_narrow.toml` (narrowed outline) each
end in SIGNOFF PASS with the locked die-area goal judged, in run R06a at
commit 39d97d2 and R06b at commit 8c506d6, and again under the release bars
in R07 at commit 7d6f931 with the same layouts and figures. The RTL is
frozen at 1f64106. Figures are given full / narrowed where they differ;
bench figures come from the workload run inside R06a. Figures that rest on
the SRAMs' typical-only views (their paths, power and IR drop) are
estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| clk_smp setup, ss_100C_1v60, 5% OCV, 330 ps uncertainty | slack >= 0 | +0.666 / +0.929 ns (11.022 ns period) | R06 slack |
| clk_reg setup, 600 ps uncertainty | slack >= 0 | met (included above) | R06 slack |
| Hold, ff_n40C_1v95, 50 ps uncertainty | slack >= 0 | +0.119 / +0.133 ns | R06 slack |
| Scan shift mode, 25 MHz | slack >= 0 | setup +1.719 / +2.017 ns | R06 slack |
| Throughput | 1 sample per 6 cycles | 6.0 cycles per sample | bench `workload` |
| Latency, constant | <= 7 cycles | 7 cycles in every run | bench |
| Tap load after the header's end | <= 8,192 cycles | 4,165 cycles at most | bench |
| Placed cells | about 36,000 | 38,113 / 37,247 (33,503 synthesized, LANES = 4) | R06 placement |
| Utilization, cells over core less macros and halos | 41% / 48% | 40.8% / 47.6% from the synthesized netlist, 44.3% / 51.9% final | doc/plan.rst, R06 stage reports |
| Outline, width to height | about 2.2 : 1 | core 2,478.94 x 1,128.80 um (2.20 : 1) | doc/plan.rst |
| Die area (locked goal) | <= 2,836,000 um2 | 2,835,683 / 2,693,561 um2 | R06 goals |
| Static IR drop per rail, SRAMs at 4 mW | <= 3% | 0.29% / 0.32% (5.2 / 5.8 mV) | R06 ir |
| Signal layers | met1 to met4 | met1 to met4, none on met5 | R06 routing |
| DRC, LVS, antennas | clean | 0, clean, 0 in both | R06 drc, lvs, antenna |
| Port-register skew | 3% of the period or 500 ps | 0.21 / 0.07 ns | R06 clocks |
| Power at the workload | (no limit) | 80.0 / 81.1 mW, of which 32.3 mW in the SRAMs | R06 power |
| Coverage, lines and branches | 90% | 100%, 99.5% | R06 coverage |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | R06 mutants |
| West, east and south pins identical between revisions | identical | 78 of 78; 45 north pins moved 57.12 um in order | `make check-pins` |
| Narrowed revision from the frozen netlist | sizing and buffering only | 31,287 logic cells unchanged; proved equal to the RTL | R06b frozen, equiv |
| Global route before detailed routing | no overflow (flow rule) | 4 / 2 gcell edges one track over, cleared by detailed routing (open) | R06 stage reports |
| Hand-off views of both revisions | readable without this machine | every view checked, plain SDC within 1 ps of the project's timing | `make check-views` |

## Status

Closed:
- Specification, interface, design review (`doc/`), bit-exact reference model
  and self-checking bench with thirteen tests in twelve runs, RTL of every
  unit at full size.
- RTL freeze at commit 1f64106. Its synthesized cell area is 0.361 mm2
  (0.402 mm2 with scan flip-flops), from which the outline is derived in
  `doc/plan.rst` section 10 and locked as the die-area goal. A later RTL
  change needs a reason from a report, a review or a failing test.
- Constraints by mode, synthesis, scan (8 chains), floorplan, power grid,
  placement, clock trees, routing, GDS and hand-off views for both
  outlines, and a whole sign-off run of each (R06, and R07 under the
  release bars, SIGNOFF PASS).
  `make signoff` rebuilds both revisions to GDS and runs the command and
  the project's own checks on each.
- Hand-off views of both revisions (`doc/integration.rst`): GDS, abstract,
  pin definitions, netlist with and without supplies, parasitics and timing
  view of each corner, and plain SDC of each mode.
- The project's own checks: scan shift through every chain, four-state
  reset check, floorplan and scan targets, pin identity between the
  outlines, place-stage gates, hand-off views. Each is seen to fail on a
  damaged input.

Open:
- The limits of the design listed in `doc/design_review.rst` section 3
  (held-chip coupling, PN595 leakage, pulse table range).
- Global routing leaves a few gcell edges one track over its adjusted
  capacity (4 full, 2 narrowed, against 455 narrowed in R05), which
  detailed routing clears with no violation (`runs/r06_closure.rst`).

## Use

The landing checks run with `make ci` (this is the test command; `.ci/run`
calls it). They need the installed sign-off command `signoff`, which is the
project's sign-off and is not part of this repository, the sky130A kit in
`$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools
listed with their versions in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make ci` | bench, coverage and mutants; reset and scan checks; synthesis and placement; equivalence; early sign-off; floorplan check |
| `make synth` | netlist in `build/gfc/synth/` |
| `make place OUTLINE=full` or `narrow` | placed layout in `build/gfc/<outline>/place/` |
| `make final OUTLINE=full` or `narrow` | routed layout, netlist, SPEF and GDS in `build/gfc/<outline>/final/` |
| `make views OUTLINE=full` or `narrow` | hand-off views in `build/gfc/<outline>/views/handoff/` |
| `make check-views OUTLINE=full` or `narrow` | checks of the hand-off views, including the plain SDC's timing |
| `make signoff` | both revisions to GDS, the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--release` for a release) |
| `make check-floorplan`, `make check-pins` | floorplan and scan targets; pin identity between the outlines |
| `make check-reset-x`, `make check-scan` | four-state reset check; scan shift through every chain |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and bit-exact reference model |
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout flow |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `checks/` | the project's own checks (reset, scan shift) and the landing targets |
| `signoff/` | sign-off configurations and limits; a `pending` file would list what is not met, and there is none, since R06a and R06b pass every check |
| `doc/` | specification (`plan.rst`), interface, layout, design review, integration |
| `runs/` | table and records of the runs that decided something |
