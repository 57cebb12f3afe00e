# me_transform

Motion-estimation and transform partition of a broadcast MPEG-2 4:2:2
profile encoder, on IHP SG13G2 at 118 MHz. A coarse search on decimated
pixels and a half-pel refine find the vectors against up to two reference
pictures; the residual runs through DCT, quantizer, inverse quantizer and
IDCT. Levels and vectors go east to the VLC, reconstructed pixels west to
the frame store. One flat level with eight SRAM macros, so flat timing
across a hierarchy does not apply.

![routed layout](runs/routed.png)

Status: **release 1.0, not signed off.** The release build (runs/14, a
clean build of commit 6185753, sign-off and views at commit 78ee51e, which
changes only the pending list and documents) ends **SIGNOFF PASS**: 29
checks pass, DRC and LVS included. Every own check passes except one
target that stays open after three attempts: the endpoint correlation
after global route (413 of 1,000 beyond 150 ps). The design is therefore
not signed off. `runs/signoff.csv` holds the release build's sign-off
figures. Bench, coverage and mutant figures come from the RTL and bench of
that commit.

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

Layout figures come from the release build (runs/14: commit 6185753 built
from an empty folder, `make signoff` and `make views` at 78ee51e) and its
sign-off run.

| target | limit | result | run |
|---|---|---|---|
| macroblock period, B picture (`bench_mb_cycles`) | 2,800 cycles | 2,287 | sign-off bench, `+test=workload`, runs/14 |
| low-delay latency (`bench_mb_latency`) | 11,200 cycles | 5,130 | sign-off bench, `+test=lowdelay`, runs/14 |
| 720x576 B picture, two references, average macroblock period | 2,913 cycles (25 frames/s) | 2,320.9, every word checked | `make full-picture`, runs/09 |
| low-delay latency on 45-macroblock rows | 11,200 cycles | 5,293 | `make full-picture`, runs/09 |
| bench runs | 12 pass | 12 pass, with the reset cases of the second review | sign-off bench, runs/14 |
| line and branch coverage | 90% | 97.95% and 95.49% | sign-off coverage, runs/14 |
| mutants caught | 85% and 70% | 28 of 30, 19 of 20 | sign-off mutants, runs/14 |
| setup, both modes, every corner, extracted | 0 ns | met, +0.246 ns at slow (func) | sign-off slack, runs/14 |
| hold, both modes, every corner | 0 ns | met, +0.132 ns at fast | sign-off slack, runs/14 |
| slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical, runs/14 |
| clock slew at typical | 150 ps | 122.0 ps | sign-off clocks, runs/14 |
| core_clk insertion delay / skew, extracted | 2.7 / 0.6 ns | 2.214 / 0.582 ns at slow; 1.045 / 0.307 at fast | scripts/clock_report.py, runs/14 |
| fs_clk insertion delay / skew | measured (R11) | 1.256 / 0.126 ns at slow | scripts/clock_report.py, runs/14 |
| static IR drop | 2.5% | 0.11%, fed at the chip's TopMetal2 crossings every 100 um | sign-off ir, runs/14 |
| idle power against full load | 15% | 13.5% (10.89 against 80.81 mW, typical, global-route parasitics) | scripts/idle_power.sh, runs/14 |
| flops behind clock gates | 90% | 95.4% (9,463 of 9,918) | scripts/check_gating.py, runs/14 |
| instances from the generated cell lists | all | all | scripts/check_cell_lists.py, runs/14 |
| layer RC against OpenRCX | 5% per layer | +3.3%, -0.1%, -4.7%, -1.9% (Metal2 to Metal5) | scripts/rc_correlation.py, runs/14 |
| 1,000 worst endpoints, global route against extracted | 150 ps | **413 beyond**, median +35 ps | scripts/rc_correlation.py, runs/14 |
| stage margins | written with basis, and no endpoint that met its margin fails | table of runs/10 and runs/11 holds (3.33, 1.86, 1.48, 1.45 ns needed against 3.35, 1.92, 1.73, 1.83); no endpoint that met a margin fails | scripts/stage_margins.py, runs/14 |
| RTL against the final netlist | proved | pass, 31 of 32,461 points on random runs | sign-off rtl, runs/14 |
| LVS | clean | pass, 14 of 14 | sign-off lvs, runs/14 |
| DRC | clean | pass (kit's main and extra rules, 3 of 3, 3,740 s) | sign-off drc, runs/14 |
| standard cells | about 31,000 (plan) | 56,054 logic cells, 80,031 placed cells | sign-off size and placement, runs/14 |
| scan flush through 8 chains | all | 1,240 / 1,239 flops a chain, pass | scripts/scan_flush.sh, runs/14 |
| four-state reset check | no unknown control output | pass | tests/xcheck/run.sh, runs/14 |
| hand-off views | GDS, LEF, Liberty at both corners, netlist, SPEF at both corners, SDC | all written by `make views` from the release build; `make check-views` passes, every model figure within 4 ps of flat timing (tolerance 20 ps) | build/views, runs/14 |

## Release 1.0

The release build ran from a fresh clone of commit 6185753 with an empty
build folder: `make gds NUM_THREADS=8` (1 h 31 min), then, at commit
78ee51e, `make signoff NUM_THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`
and `make views NUM_THREADS=8` on the same build, with no stage rebuilt.
The sign-off command ended SIGNOFF PASS with 29 checks (runs/14). The
first release build of 1.0 (runs/11) is superseded by it.

`signoff run --release` was not run, because the endpoint correlation
still misses (see Open). 1.0 is therefore released from this build
**without sign-off**.

To rebuild every view from a checkout:

    make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record
    make views NUM_THREADS=8

Results go to `build/me_transform`, `build/signoff/me_transform` and
`build/views`. Every stage repeats exactly at a fixed thread count, and a
target run with another count rebuilds from the floorplan.

## Closed

- Sign-off of the release build (runs/14) by the command: SIGNOFF PASS,
  29 checks, among them setup and hold in both modes at every corner, slew,
  capacitance and fanout, clock slew at typical, RTL against netlist,
  equivalence, gate-level simulation, crossings, DRC, LVS, antenna,
  routing, power and IR drop.
- core_clk skew: far registers get a copy of their leaf buffer rather than
  a buffer in series, and a clock net over 8 loads shares them with copies
  of its driver, so no branch gains a stage (0.582 ns at slow, runs/13 and
  runs/14).
- Clock slew at typical (122.0 ps on the release build).
- Stage margins: the table, the larger of the margins derived on runs/10
  and runs/11 at each stage, holds on runs/14 (doc/flow_setup.rst).
- Own targets met on the release build: core_clk insertion delay and
  skew, idle power, gated-flop share, cell lists, layer RC against OpenRCX,
  stage margins, scan flush through all 8 chains, the four-state reset
  check, the views check, and the floorplan and scan check in CI.
- The ECO on the routed database reroutes only its own nets and those
  beside its cells (runs/10, runs/11, runs/14); the flow estimates with
  sign-off's capacitance spread at every stage.
- The reset cases of both design reviews (R1 to R18) have bench runs that
  pass (doc/design_review.rst).

## Open

- Endpoint correlation: 413 of the 1,000 worst endpoints lie beyond
  150 ps of extracted slack on runs/14 (317 on runs/11). The largest gaps,
  about 0.8 ns, are clock-gate enables of the window-fill and coarse-array
  gate clones, whose paths run through long nets of `_1` drivers (a
  register output at 0.186 pF in the global-route estimate and 0.250 pF
  extracted). The same gaps are there before the ECO. As on runs/07,
  runs/10 and runs/12, the cause is the coupling of single nets, 0.8 to
  1.3 times the layer estimate, which no layer value can carry (three
  attempts).
- The ECO's antenna rounds route the whole block, as the detailed route
  does, and changed 833 nets in runs/14.
- core_clk skew passes by 18 ps, and the estimates before extraction read
  0.05 to 0.15 ns low, so a change to the tree is judged only after the
  route.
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
