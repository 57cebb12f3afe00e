# me_transform

Motion-estimation and transform partition of a broadcast MPEG-2 4:2:2
profile encoder, on IHP SG13G2 at 118 MHz. A coarse search on decimated
pixels and a half-pel refine find the vectors against up to two reference
pictures; the residual runs through DCT, quantizer, inverse quantizer and
IDCT. Levels and vectors go east to the VLC, reconstructed pixels west to
the frame store. One flat level with eight SRAM macros, so flat timing
across a hierarchy does not apply.

![routed layout](runs/routed.png)

Status: **RTL frozen, routed to GDS, not signed off.** One sign-off run
on the closing route of the frozen RTL (runs/10: RTL of commit 4a62bde,
flow of commit c1da7fa, final stage of commit d5251f4, which renames a
net that shared an instance's name) ends
SIGNOFF OPEN: 28 checks pass, DRC and LVS included, and clock slew at
typical (160.4 ps on 3 pins against 150) stands on the pending list. The
RC correlation target misses. Bench, coverage and mutant figures come from
the RTL and bench of this commit; `runs/signoff.csv` holds that run's
figures.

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

Layout figures come from the closing route (runs/10: RTL of 4a62bde, flow
of c1da7fa, final stage of d5251f4) and its one sign-off run.

| target | limit | result | run |
|---|---|---|---|
| macroblock period, B picture (`bench_mb_cycles`) | 2,800 cycles | 2,287 | sign-off bench, `+test=workload` |
| low-delay latency (`bench_mb_latency`) | 11,200 cycles | 5,130 | sign-off bench, `+test=lowdelay` |
| 720x576 B picture, two references, average macroblock period | 2,913 cycles (25 frames/s) | 2,320.9, every word checked | `make full-picture`, runs/09 |
| low-delay latency on 45-macroblock rows | 11,200 cycles | 5,293 | `make full-picture`, runs/09 |
| bench runs | 12 pass | 12 pass, with the reset cases of the second review | sign-off bench |
| line and branch coverage | 90% | 97.95% and 95.49% | sign-off coverage |
| mutants caught | 85% and 70% | 28 of 30, 19 of 20 | sign-off mutants |
| setup, both modes, every corner, extracted | 0 ns | met, +0.162 ns at slow (func) | sign-off slack, runs/10 |
| hold, both modes, every corner | 0 ns | met, +0.120 ns at fast | sign-off slack, runs/10 |
| slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical, runs/10 |
| clock slew at typical | 150 ps | **160.4 ps on 3 clock pins** | sign-off clocks, runs/10 |
| core_clk insertion delay / skew, extracted | 2.7 / 0.6 ns | 2.127 / 0.507 ns at slow; 0.990 / 0.265 at fast | scripts/clock_report.py, runs/10 |
| fs_clk insertion delay / skew | measured (R11) | 1.248 / 0.111 ns at slow | scripts/clock_report.py, runs/10 |
| static IR drop | 2.5% | 0.12%, fed at the chip's TopMetal2 crossings every 100 um | sign-off ir, runs/10 |
| idle power against full load | 15% | 13.4% (typical, global-route parasitics) | scripts/idle_power.sh, runs/10 |
| flops behind clock gates | 90% | 95.4% | scripts/check_gating.py, runs/10 |
| instances from the generated cell lists | all | all | scripts/check_cell_lists.py, runs/10 |
| layer RC against OpenRCX | 5% per layer | +3.2%, -0.1%, **-5.2%**, -3.1% (Metal2 to Metal5) | scripts/rc_correlation.py, runs/10 |
| 1,000 worst endpoints, global route against extracted | 150 ps | **298 beyond**, median +23 ps | scripts/rc_correlation.py, runs/10 |
| stage margins | written with basis | 3.33 / 1.60 / 1.73 / 1.83 ns, derived on runs/10, not yet tested on a second run | doc/flow_setup.rst |
| RTL against the final netlist | proved | pass, 31 of 32,461 points on random runs | sign-off rtl, runs/10 |
| LVS | clean | pass, 14 of 14 | sign-off lvs, runs/10 |
| DRC | clean | pass (kit's main and extra rules, 3 of 3) | sign-off drc, runs/10 |
| standard cells | about 31,000 (plan) | 56,054 logic cells, 79,931 placed cells | sign-off size and placement, runs/10 |
| scan flush through 8 chains | all | 1,240 / 1,239 flops a chain, pass | scripts/scan_flush.sh, runs/10 |
| four-state reset check | no unknown control output | pass | tests/xcheck/run.sh |
| hand-off views | GDS, LEF, Liberty at both corners, netlist, SPEF at both corners, SDC | LEF, SPEF, SDC and Liberty written by the views rules from the runs/10 database (the GDS copy not made); `make check-views` passes, every model figure within 20 ps of flat timing | build/views |

## Closed

- Sign-off of the closing route (runs/10), one run: 28 checks pass,
  DRC included, among them setup and hold in both modes at every corner,
  slew, capacitance and fanout, RTL against netlist, equivalence, gate-level
  simulation, crossings, LVS, antenna, routing, power and IR drop.
- Own targets met on that route: core_clk skew and insertion delay, idle
  power, gated-flop share, cell lists, scan flush through all 8 chains,
  the four-state reset check, the views check, the stage margins (derived
  on that run), and the floorplan and scan check in CI.
- The ECO on the routed database reroutes only its own nets and those
  beside its cells (runs/10); the flow estimates with sign-off's
  capacitance spread at every stage.
- The reset cases of both design reviews (R1 to R18) have bench runs that
  pass (doc/design_review.rst).

## Open

- Clock slew at typical keeps the closing route from SIGNOFF PASS. Its
  sign-off ran by the command itself, not through `make signoff`, and the
  own checks by their own commands (runs/10).
- Clock slew of 160.4 ps at typical on 3 coarse-array clock pins (limit
  150 ps): the tree builder made a leaf of 260 um for one small gated tree
  of the coarse array, whose gate clone spans up to 400 um (runs/10).
- RC correlation: Metal4 is estimated 5.2% below OpenRCX, and 298 of the
  1,000 worst endpoints lie beyond 150 ps, led by the coarse array's
  clock-gate enables (runs/10).
- The ECO's antenna rounds route the whole block, as the detailed route
  does, and changed 884 nets in runs/10.
- The stage margins are still dominated by clock-gate enables and by an
  SRAM address that gets hold buffers after placement, and the table has
  not been tested on a second run.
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
