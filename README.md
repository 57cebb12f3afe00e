# me_transform

Motion-estimation and transform partition of a broadcast MPEG-2 4:2:2
profile encoder, on IHP SG13G2 at 118 MHz. A coarse search on decimated
pixels and a half-pel refine find the vectors against up to two reference
pictures; the residual runs through DCT, quantizer, inverse quantizer and
IDCT. Levels and vectors go east to the VLC, reconstructed pixels west to
the frame store. One flat level with eight SRAM macros, so flat timing
across a hierarchy does not apply.

![routed layout](runs/routed.png)

Status: **RTL frozen, routed to GDS, not signed off.** The closing route
of the frozen RTL (runs/10: RTL of commit 4a62bde, flow of commit c1da7fa)
estimates with sign-off's capacitance spread and routes its ECO locally.
Its sign-off run, without DRC, passes setup and hold in both modes at
every corner and slew, capacitance and fanout; the rest of that run and
its DRC run had not finished at this commit. Figures marked runs/07 come
from the earlier route of the same RTL (flow of commit 03e796e). Bench,
coverage and mutant figures come from the RTL and bench of this commit.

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

| target | limit | result | run |
|---|---|---|---|
| macroblock period, B picture (`bench_mb_cycles`) | 2,800 cycles | 2,287 | sign-off bench, `+test=workload` |
| low-delay latency (`bench_mb_latency`) | 11,200 cycles | 5,130 | sign-off bench, `+test=lowdelay` |
| bench runs | 12 pass | 12 pass, with the reset cases of the second review | sign-off bench |
| line and branch coverage | 90% | 97.95% and 95.49% | sign-off coverage |
| mutants caught | 85% and 70% | 28 of 30, 19 of 20 | sign-off mutants |
| setup, both modes, every corner, extracted | 0 ns | met | sign-off slack, runs/10 |
| hold, both modes, every corner | 0 ns | met | sign-off slack, runs/10 |
| slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical, runs/10 |
| clock slew at typical | 150 ps | **159 ps on 10 clock pins** | sign-off clocks, runs/07 |
| core_clk insertion delay / skew, extracted | 2.7 / 0.6 ns | 2.105 / 0.492 ns at slow; 1.047 / 0.316 at fast | scripts/clock_report.py, runs/07 |
| fs_clk insertion delay / skew | measured (R11) | 1.233 / 0.106 ns at slow | scripts/clock_report.py, runs/07 |
| static IR drop | 2.5% | 0.15%, fed at the chip's TopMetal2 crossings every 100 um | sign-off ir, runs/07 |
| idle power against full load | 15% | 13.2% (typical, global-route parasitics) | scripts/idle_power.sh, runs/07 database |
| flops behind clock gates | 90% | 95.4% | scripts/check_gating.py, runs/07 |
| instances from the generated cell lists | all | all | scripts/check_cell_lists.py, runs/07 |
| layer RC against OpenRCX | 5% per layer | +3.3%, -0.2%, -4.2%, -3.3% (Metal2 to Metal5) | scripts/rc_correlation.py, runs/07 |
| 1,000 worst endpoints, global route against extracted | 150 ps | **248 beyond**, median +8 ps | scripts/rc_correlation.py, runs/07 |
| stage margins | written with basis | 3.87 / 2.76 / 2.05 / 1.86 ns, from runs/07 | doc/flow_setup.rst |
| RTL against the final netlist | proved | pass, 31 of 32,461 points on random runs | sign-off rtl, runs/07 |
| DRC, LVS | clean | pass (kit's main and extra rules, 3 of 3; LVS 14 of 14) | sign-off drc and lvs, runs/07 |
| standard cells | about 31,000 (plan) | 56,054 logic cells, 79,589 placed cells | sign-off size and placement, runs/07 |
| scan flush through 8 chains | all | 1,240 / 1,239 flops a chain, pass | scripts/scan_flush.sh, runs/07 |
| four-state reset check | no unknown control output | pass | tests/xcheck/run.sh |
| 720x576 B picture, two references, average macroblock period | 2,913 cycles (25 frames/s) | 2,320.9, every word checked | `make full-picture`, runs/09 |
| low-delay latency on 45-macroblock rows | 11,200 cycles | 5,293 | `make full-picture`, runs/09 |
| hand-off views | GDS, LEF, Liberty at both corners, netlist, SPEF, SDC | all written by `make views` from the runs/07 database, each Liberty in a session with its own corner only | build/views |

## Closed

- Sign-off on the route of the frozen RTL (runs/07): lock, design, bench,
  coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, antenna, power, IR drop, DRC, LVS,
  corners, parasitics, sdc, constrained, exceptions and goals pass; hold
  and setup pass in shift and at the typical and fast corners.
- Own targets met on that route: core_clk skew and insertion delay, idle
  power, gated-flop share, cell lists, per-layer RC, stage margins (from
  that run), scan flush through all 8 chains, the four-state reset check,
  and the floorplan and scan check in CI.
- The reset cases of both design reviews (R1 to R18) have bench runs that
  pass (doc/design_review.rst).

## Open

- The sign-off run of the closing route (runs/10) had not finished at this
  commit, and its DRC run is separate. Until they report, clock slew at
  typical (159 ps on 10 pins in runs/07) and the endpoint correlation (248
  of the 1,000 worst endpoints beyond 150 ps in runs/07) stand in
  `signoff/pending` with their runs/07 figures.
- The closing route's ECO reroutes only its own nets and those beside its
  cells, but its antenna rounds route the whole block, as the detailed
  route does (runs/10).
- The clock tree of the closing route reads 0.694 ns of skew in the
  placement estimate, against 0.330 ns in runs/07; the extracted figure
  comes with its sign-off run.
- The stage margins still rest on runs/07 and are dominated by its ECO.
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
  `runs/signoff.csv`.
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
