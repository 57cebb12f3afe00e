# me_transform

Motion-estimation and transform partition of a broadcast MPEG-2 4:2:2
profile encoder, on IHP SG13G2 at 118 MHz. A coarse search on decimated
pixels and a half-pel refine find the vectors against up to two reference
pictures; the residual runs through DCT, quantizer, inverse quantizer and
IDCT. Levels and vectors go east to the VLC, reconstructed pixels west to
the frame store. One flat level with eight SRAM macros, so flat timing
across a hierarchy does not apply.

![routed layout](runs/routed.png)

Status: **release 1.0, not signed off.** The release build (runs/11, a
clean build of commit 0516712, sign-off and views at commit 6cb1b3b)
ends **SIGNOFF PASS**: 29 checks pass, DRC and LVS included. Three of the
project's own checks miss, so the design is not signed off: core_clk skew
at the slow corner (0.603 ns against 0.6), the endpoint correlation after
global route (317 of 1,000 beyond 150 ps) and the stage-margin table,
which was derived on runs/10 and does not hold on the release build.
`runs/signoff.csv` holds the release build's sign-off figures. Bench,
coverage and mutant figures come from the RTL and bench of that commit.

## RTL freeze

The RTL is frozen at commit 4a62bde. Later RTL changes need a reason from
a report, a review or a failing test. The outline is fixed with it:

| item | value |
|---|---|
| die | 2,370.24 x 1,580.04 um (3:2, wide side east-west) |
| core | 2,339.52 x 1,549.80 um, inset 15.36 um east-west and 15.12 um north-south |
| die_area_um2 | 3,745,074 |
| utilization at floorplan | 52.8% (cell area with scan flops 1,050,142 um2, macros 862,301 um2) |

## Targets against results

Layout figures come from the release build (runs/11: commit 0516712 built
from an empty folder, `make signoff` and `make views` at 6cb1b3b, which
changes only the pending list and documents) and its sign-off run.

| target | limit | result | run |
|---|---|---|---|
| macroblock period, B picture (`bench_mb_cycles`) | 2,800 cycles | 2,287 | sign-off bench, `+test=workload`, runs/11 |
| low-delay latency (`bench_mb_latency`) | 11,200 cycles | 5,130 | sign-off bench, `+test=lowdelay`, runs/11 |
| 720x576 B picture, two references, average macroblock period | 2,913 cycles (25 frames/s) | 2,320.9, every word checked | `make full-picture`, runs/09 |
| low-delay latency on 45-macroblock rows | 11,200 cycles | 5,293 | `make full-picture`, runs/09 |
| bench runs | 12 pass | 12 pass, with the reset cases of the second review | sign-off bench, runs/11 |
| line and branch coverage | 90% | 97.95% and 95.49% | sign-off coverage, runs/11 |
| mutants caught | 85% and 70% | 28 of 30, 19 of 20 | sign-off mutants, runs/11 |
| setup, both modes, every corner, extracted | 0 ns | met, +0.249 ns at slow (func) | sign-off slack, runs/11 |
| hold, both modes, every corner | 0 ns | met, +0.122 ns at fast | sign-off slack, runs/11 |
| slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical, runs/11 |
| clock slew at typical | 150 ps | 146.3 ps, no pin over | sign-off clocks, runs/11 |
| core_clk insertion delay / skew, extracted | 2.7 / 0.6 ns | 2.227 / **0.603** ns at slow; 1.041 / 0.316 at fast | scripts/clock_report.py, runs/11 |
| fs_clk insertion delay / skew | measured (R11) | 1.253 / 0.117 ns at slow | scripts/clock_report.py, runs/11 |
| static IR drop | 2.5% | 0.12%, fed at the chip's TopMetal2 crossings every 100 um | sign-off ir, runs/11 |
| idle power against full load | 15% | 13.5% (typical, global-route parasitics) | scripts/idle_power.sh, runs/11 |
| flops behind clock gates | 90% | 95.4% | scripts/check_gating.py, runs/11 |
| instances from the generated cell lists | all | all | scripts/check_cell_lists.py, runs/11 |
| layer RC against OpenRCX | 5% per layer | +3.3%, -0.2%, -4.9%, -1.7% (Metal2 to Metal5) | scripts/rc_correlation.py, runs/11 |
| 1,000 worst endpoints, global route against extracted | 150 ps | **317 beyond**, median -5 ps | scripts/rc_correlation.py, runs/11 |
| stage margins | written with basis, and no endpoint that met its margin fails | **table of runs/10 below the release build's optimism at placement (3.35 against 3.33 ns) and clock tree (1.92 against 1.60 ns)**; no endpoint that met a margin fails | scripts/stage_margins.py, runs/11 |
| RTL against the final netlist | proved | pass, 31 of 32,461 points on random runs | sign-off rtl, runs/11 |
| LVS | clean | pass, 14 of 14 | sign-off lvs, runs/11 |
| DRC | clean | pass (kit's main and extra rules, 3 of 3, 3,875 s) | sign-off drc, runs/11 |
| standard cells | about 31,000 (plan) | 56,054 logic cells, 80,039 placed cells | sign-off size and placement, runs/11 |
| scan flush through 8 chains | all | 1,240 / 1,239 flops a chain, pass | scripts/scan_flush.sh, runs/11 |
| four-state reset check | no unknown control output | pass | tests/xcheck/run.sh, runs/11 |
| hand-off views | GDS, LEF, Liberty at both corners, netlist, SPEF at both corners, SDC | all written by `make views` from the release build; `make check-views` passes, every model figure within 3 ps of flat timing (tolerance 20 ps) | build/views, runs/11 |

## Release 1.0

The release build ran from a fresh clone with an empty build folder:
`make signoff NUM_THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`, then
`make views NUM_THREADS=8`. It took 1 h 29 min to GDS and 1 h 28 min for
sign-off and the own checks. Its first sign-off run, at commit 0516712,
ended SIGNOFF FAIL only because the pending list still held the clock-slew
row under which nothing failed. Commit 6cb1b3b removed the row, and the
sign-off run on the same build ended SIGNOFF PASS (runs/11).

`signoff run --release` was not run, because three own checks miss (see
Open). 1.0 is therefore released from this build **without sign-off**.

To rebuild every view from a checkout:

    make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record
    make views NUM_THREADS=8

Results go to `build/me_transform`, `build/signoff/me_transform` and
`build/views`. Every stage repeats exactly at a fixed thread count, and a
target run with another count rebuilds from the floorplan.

## Closed

- Sign-off of the release build (runs/11) by the command: SIGNOFF PASS,
  29 checks, among them setup and hold in both modes at every corner, slew,
  capacitance and fanout, clock slew at typical, RTL against netlist,
  equivalence, gate-level simulation, crossings, DRC, LVS, antenna,
  routing, power and IR drop.
- Clock slew at typical: registers far from their leaf buffer get a
  buffer of their own after the tree is built (runs/11).
- Own targets met on the release build: core_clk insertion delay, idle
  power, gated-flop share, cell lists, layer RC against OpenRCX, scan flush
  through all 8 chains, the four-state reset check, the views check, and
  the floorplan and scan check in CI.
- The ECO on the routed database reroutes only its own nets and those
  beside its cells (runs/10, runs/11); the flow estimates with sign-off's
  capacitance spread at every stage.
- The reset cases of both design reviews (R1 to R18) have bench runs that
  pass (doc/design_review.rst).

## Open

- core_clk skew at the slow corner is 0.603 ns against 0.6 on the
  release build. The far-leaf buffers that fixed clock slew made
  `chroma_data[12]`, behind a far-leaf buffer 497 um from its leaf
  buffer in a window-fill gated tree, the latest sink (2.227 ns against
  2.127 on runs/10). The tree
  builder does not see these buffers, so the next fix is to insert them
  before the tree is balanced, or to keep the far-leaf buffer off the
  latest branch (runs/11).
- Endpoint correlation: 317 of the 1,000 worst endpoints lie beyond
  150 ps of extracted slack. The cause is the coupling of single nets,
  0.8 to 1.3 times the layer estimate, on chains of `_1` drivers, which no
  layer value can carry (three attempts: runs/07, runs/10, runs/12).
- Stage margins: the table derived on runs/10 misses the release build at
  placement and clock tree, both at SRAM address pins that take hold
  buffers in later stages (runs/11).
- The ECO's antenna rounds route the whole block, as the detailed route
  does, and changed 859 nets in runs/11.
- The global router stopped once with a heap underflow (GRT-0183) on a
  gated clock root in a 4-thread build with other layer values (runs/12).
  Taking the non-default rule off the clock nets avoided it there; the
  release flow keeps the rule.
- The Liberty models keep only the latest clock-to-output, so hold at the
  chip's registers behind the block's outputs is timed with the late
  delay, and the checks of the reset and scan inputs stay nominal
  (doc/integration.rst).
- Around a row change single macroblock intervals reach 3,061 cycles in
  the full-size picture, above the 2,800 of a mid-row interval; the
  average over the picture is 2,320.9 (runs/09).
- The block is 1.8 times the planned cell count (56,054 logic cells
  against about 31,000), so the die is 2,370 x 1,580 um rather than the
  planned 2,030 to 2,140 um wide core (runs/01). The locked cell limit
  (62,000) holds.
- Three mutants survive; each is shown to change nothing at the ports
  (doc/verification.rst).
- The items and their figures stand in `signoff/pending`.

## Use

Tools the project needs: OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 and the machine's sign-off command
`signoff`, which is the project's sign-off. The IHP SG13G2 kit is read
from `$PDK_ROOT/ihp-sg13g2`.

- `make ci` is the test command that `.ci/run` calls: lock, design, bench,
  coverage and mutants in sign-off, the flow through global placement with
  its own checks, the early sign-off run on the placed database, and the
  floorplan and scan check.
- `make gds` runs synthesis to GDS: floorplan, power grid, global
  placement with scan stitching, placement, clock tree, global route,
  detailed route, an ECO on the routed database, fill and GDS. Each stage
  saves a database under `build/me_transform/` and reruns only when the
  content of its inputs changes. `make signoff` then runs the sign-off
  command and every own check, each with its failing case.
- `make views` writes the hand-off views (GDS, LEF, Liberty at slow and
  fast, netlist, SPEF at slow and fast, SDC by mode) into `build/views`,
  and `make check-views` holds them to the final database.
- `make signoff SIGNOFF_ARGS=--record` records the sign-off figures in
  `runs/signoff.csv`; `SIGNOFF_JOBS` sets the command's job count
  (default `NUM_THREADS`, 8).
- `make full-picture` runs one 720x576 B picture and a low-delay picture
  of 45-macroblock rows through the RTL against the model, outside CI.
- `make power-sources` writes the IR feed points where the chip's
  TopMetal2 straps cross the block's grid (doc/integration.rst).
- `tests/unit/*/run.sh` run the unit benches; `python3 model/ieee1180.py`
  runs the IDCT accuracy procedure; `python3 -m model.gen_cases` writes the
  bench vectors.

## Documents

- `doc/plan.rst`: the specification, floorplan and clocking.
- `doc/interface.rst`: ports, packets, resets and conflicts.
- `doc/integration.rst`: views, pins, power feed, reset duties and scan
  for chip integration.
- `doc/design_review.rst`: review findings and what covers them.
- `doc/verification.rst`: the bench runs and what they check.
- `doc/flow_setup.rst`: the flow set-up, correlation and stage margins.
- `runs/`: the run table and run records.
