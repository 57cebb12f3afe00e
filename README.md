# me_transform

Motion-estimation and transform partition of a broadcast MPEG-2 4:2:2
profile encoder, on IHP SG13G2 at 118 MHz. A coarse search on decimated
pixels and a half-pel refine find the vectors against up to two reference
pictures; the residual runs through DCT, quantizer, inverse quantizer and
IDCT. Levels and vectors go east to the VLC, reconstructed pixels west to
the frame store. One flat level with eight SRAM macros, so flat timing
across a hierarchy does not apply.

![routed layout](runs/routed.png)

Status: **release 1.1, not signed off.** The release build (runs/15, a
clean build of commit cc43e70, with sign-off and views at the same commit)
ends **SIGNOFF PASS**: 29 checks pass, DRC and LVS included. Every own
check passes except one target that stays open after four attempts: the
endpoint correlation after global route (389 of 1,000 beyond 150 ps). The
design is therefore not signed off. `runs/signoff.csv` holds the release
build's sign-off figures. Bench, coverage and mutant figures come from the
RTL and bench of that commit.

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

Layout figures come from the release build (runs/15: commit cc43e70 built
from an empty folder, then `make signoff` and `make views` on it) and its
sign-off run.

| target | limit | result | run |
|---|---|---|---|
| macroblock period, B picture (`bench_mb_cycles`) | 2,800 cycles | 2,287 | sign-off bench, `+test=workload`, runs/15 |
| low-delay latency (`bench_mb_latency`) | 11,200 cycles | 5,130 | sign-off bench, `+test=lowdelay`, runs/15 |
| 720x576 B picture, two references, average macroblock period | 2,913 cycles (25 frames/s) | 2,320.9, every word checked | `make full-picture`, runs/09 |
| low-delay latency on 45-macroblock rows | 11,200 cycles | 5,293 | `make full-picture`, runs/09 |
| bench runs | 12 pass | 12 pass, with the reset cases of the second review | sign-off bench, runs/15 |
| line and branch coverage | 90% | 97.95% and 95.49% | sign-off coverage, runs/15 |
| mutants caught | 85% and 70% | 28 of 30, 19 of 20 | sign-off mutants, runs/15 |
| setup, both modes, every corner, extracted | 0 ns | met, +0.304 ns at slow (func) | sign-off slack, runs/15 |
| hold, both modes, every corner | 0 ns | met, +0.108 ns at fast | sign-off slack, runs/15 |
| slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical, runs/15 |
| clock slew at typical | 150 ps | 121.4 ps | sign-off clocks, runs/15 |
| core_clk insertion delay / skew, extracted | 2.7 / 0.6 ns | 2.214 / 0.593 ns at slow; 1.042 / 0.314 at fast | scripts/clock_report.py, runs/15 |
| fs_clk insertion delay / skew | measured (R11) | 1.250 / 0.122 ns at slow | scripts/clock_report.py, runs/15 |
| static IR drop | 2.5% | 0.11%, fed at the chip's TopMetal2 crossings every 100 um | sign-off ir, runs/15 |
| idle power against full load | 15% | 13.5% (10.89 against 80.81 mW, typical, global-route parasitics) | scripts/idle_power.sh, runs/15 |
| flops behind clock gates | 90% | 95.4% (9,463 of 9,918) | scripts/check_gating.py, runs/15 |
| instances from the generated cell lists | all | all | scripts/check_cell_lists.py, runs/15 |
| layer RC against OpenRCX | 5% per layer | +3.3%, -0.1%, -4.8%, -2.6% (Metal2 to Metal5) | scripts/rc_correlation.py, runs/15 |
| 1,000 worst endpoints, global route against extracted | 150 ps | **389 beyond**, median +37 ps | scripts/rc_correlation.py, runs/15 |
| stage margins | written with basis, and no endpoint that met its margin fails | table of runs/10 and runs/11 holds (3.33, 1.86, 1.56, 1.53 ns needed against 3.35, 1.92, 1.73, 1.83); no endpoint that met a margin fails | scripts/stage_margins.py, runs/15 |
| RTL against the final netlist | proved | pass, 31 of 32,461 points on random runs | sign-off rtl, runs/15 |
| LVS | clean | pass, 14 of 14 | sign-off lvs, runs/15 |
| DRC | clean | pass (kit's main and extra rules, 3 of 3, 3,821 s) | sign-off drc, runs/15 |
| standard cells | about 31,000 (plan) | 56,054 logic cells, 80,070 placed cells | sign-off size and placement, runs/15 |
| scan flush through 8 chains | all | 1,240 / 1,239 flops a chain, pass | scripts/scan_flush.sh, runs/15 |
| four-state reset check | no unknown control output | pass | tests/xcheck/run.sh, runs/15 |
| hand-off views | GDS, LEF, Liberty at both corners, netlist, SPEF at both corners, SDC | all written by `make views` from the release build; `make check-views` passes, every model figure within 3 ps of flat timing (tolerance 20 ps) | build/views, runs/15 |

## Release 1.1

The release build ran from a fresh clone of commit cc43e70 with an empty
build folder: `make gds NUM_THREADS=8` (1 h 25 min), then on the same
build `make signoff NUM_THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`
and `make views NUM_THREADS=8`. The sign-off command ended SIGNOFF PASS
with 29 checks (runs/15). Release 1.1 differs from 1.0 (runs/14, commit
6185753) in the ECO's antenna rounds, which are now local, so its route
and GDS differ. It supersedes 1.0.

`signoff run --release` was not run, because the endpoint correlation
still misses (see Open). 1.1 is therefore released from this build
**without sign-off**.

To rebuild every view from a checkout:

    make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record
    make views NUM_THREADS=8

Results go to `build/me_transform`, `build/signoff/me_transform` and
`build/views`. A target run with another thread count rebuilds from the
floorplan. Where it was tried (the clock tree and the detailed route), a
stage repeated exactly on the same database at a fixed thread count, but
two clean builds need not give the same route (see Open).

## Closed

- Sign-off of the release build (runs/15) by the command: SIGNOFF PASS,
  29 checks, among them setup and hold in both modes at every corner, slew,
  capacitance and fanout, clock slew at typical, RTL against netlist,
  equivalence, gate-level simulation, crossings, DRC, LVS, antenna,
  routing, power and IR drop.
- core_clk skew: far registers get a copy of their leaf buffer rather than
  a buffer in series, and a clock net over 8 loads shares them with copies
  of its driver, so no branch gains a stage (0.593 ns at slow on runs/15,
  0.582 ns on runs/14).
- Clock slew at typical (121.4 ps on the release build).
- Stage margins: the table, the larger of the margins derived on runs/10
  and runs/11 at each stage, holds on runs/14 and runs/15
  (doc/flow_setup.rst).
- Own targets met on the release build: core_clk insertion delay and
  skew, idle power, gated-flop share, cell lists, layer RC against OpenRCX,
  stage margins, scan flush through all 8 chains, the four-state reset
  check, the views check, and the floorplan and scan check in CI.
- The ECO on the routed database reroutes only its own nets and those
  beside its cells (runs/10, runs/11, runs/14), and since runs/15 its
  antenna rounds do the same: one round put 2 diodes on 2 nets and changed
  7 other nets, where the rounds of runs/14 routed the whole block and
  changed 833. The flow estimates with sign-off's capacitance spread at
  every stage.
- The reset cases of both design reviews (R1 to R18) have bench runs that
  pass (doc/design_review.rst).

## Open

- Endpoint correlation: 389 of the 1,000 worst endpoints lie beyond
  150 ps of extracted slack on runs/15 (413 on runs/14). 275 of them read
  worse at the global route than extracted and 114 better. The estimate
  joins every pin to the centre of its 7.2 um GCell, so a short net across
  a GCell edge reads 2 to 3 times its extracted capacitance, while long
  nets spread 0.76 to 1.25 times their estimate with their coupling. On
  weak drivers (a `nor4_1` at 1.9 ns of slew, within the kit's 2.5 ns) a
  long net turns that spread into up to 0.8 ns, as on the clock-gate
  enables of the window-fill and coarse-array gate clones. Four attempts
  missed the target: layer values of the first route (runs/07, runs/10),
  sign-off's capacitance spread in every stage (runs/10), tables of run 10
  (runs/12), and a 0.5 ns transition limit at the global route, which left
  269 beyond for 2.1% more area (runs/16, a trial not taken into the
  flow).
- core_clk skew passes by 7 ps (0.593 ns), and the estimates before
  extraction read 0.05 to 0.15 ns low, so a change to the tree is judged
  only after the route.
- Two clean builds at 8 threads do not give the same route. Synthesis
  named two buffered nets differently in runs/14 and runs/15, their
  databases then wrote the same DEF up to the global route, and their
  detailed routes differ from the first pass on. A second route of the
  same global-route database repeated it pass for pass, so the difference
  enters with the netlist. Why synthesis differs was not found.
- The ECO stage's own fanout report counts antenna diodes as loads, so
  one net reads 12 against the limit of 8 there (`fanout29072`); sign-off
  does not count diodes and finds at most 8.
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
