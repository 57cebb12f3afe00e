# me_transform

Motion-estimation and transform partition of a broadcast MPEG-2 4:2:2
profile encoder, on IHP SG13G2 at 118 MHz. A coarse search on decimated
pixels and a half-pel refine find the vectors against up to two reference
pictures; the residual runs through DCT, quantizer, inverse quantizer and
IDCT. Levels and vectors go east to the VLC, reconstructed pixels west to
the frame store. One flat level with eight SRAM macros, so flat timing
across a hierarchy does not apply.

![routed layout](runs/routed.png)

Status: **release 1.2, not signed off.** The release build (runs/18,
commit 25b5646, with sign-off and views on the same build) ends
**SIGNOFF PASS, 29 checks**. Every own check passes except the endpoint
correlation after global route (441 of 1,000 beyond 150 ps), which
stays open after four attempts, so the design is not signed off.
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

Layout figures come from the release build (runs/18: commit 25b5646, see
Release 1.2) and its sign-off run.

| target | limit | result | run |
|---|---|---|---|
| macroblock period, B picture (`bench_mb_cycles`) | 2,800 cycles | 2,287 | sign-off bench, `+test=workload`, runs/18 |
| low-delay latency (`bench_mb_latency`) | 11,200 cycles | 5,130 | sign-off bench, `+test=lowdelay`, runs/18 |
| 720x576 B picture, two references, average macroblock period | 2,913 cycles (25 frames/s) | 2,320.9, every word checked | `make full-picture`, runs/09 |
| low-delay latency on 45-macroblock rows | 11,200 cycles | 5,293 | `make full-picture`, runs/09 |
| bench runs | 12 pass | 12 pass, with the reset cases of the second review | sign-off bench, runs/18 |
| line and branch coverage | 90% | 97.95% and 95.49% | sign-off coverage, runs/18 |
| mutants caught | 85% and 70% | 28 of 30, 19 of 20 | sign-off mutants, runs/18 |
| setup, both modes, every corner, extracted | 0 ns | met, +0.319 ns at slow (func) | sign-off slack, runs/18 |
| hold, both modes, every corner | 0 ns | met, +0.066 ns at fast | sign-off slack, runs/18 |
| slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical, runs/18 |
| clock slew at typical | 150 ps | 122.3 ps | sign-off clocks, runs/18 |
| core_clk insertion delay / skew, extracted | 2.7 / 0.6 ns (design target 0.55 ns) | 2.222 / 0.532 ns at slow (runs/15: 2.214 / 0.593); 1.038 / 0.289 at fast | scripts/clock_report.py, runs/18 |
| fs_clk insertion delay / skew | measured (R11) | 1.234 / 0.106 ns at slow | scripts/clock_report.py, runs/18 |
| static IR drop | 2.5% (block share 0.5%) | 0.128%, fed at the chip's TopMetal2 crossings every 100 um | sign-off ir, runs/18 |
| idle power against full load | 15% | 14.3% (11.28 against 78.71 mW, typical, sign-off's extracted parasitics) | scripts/idle_power.sh, runs/18 |
| flops behind clock gates | 90% | 95.4% (9,463 of 9,918) | scripts/check_gating.py, runs/18 |
| instances from the generated cell lists | all | all | scripts/check_cell_lists.py, runs/18 |
| layer RC against OpenRCX | 5% per layer | +3.3%, -1.0%, -4.1%, +0.2% (Metal2 to Metal5) | scripts/rc_correlation.py, runs/18 |
| 1,000 worst endpoints, global route against extracted | 150 ps | **441 beyond**, median -1 ps, -906 to +389 ps | scripts/rc_correlation.py, runs/18 |
| stage margins | written with basis, and no endpoint that met its margin fails | derived again as the larger of runs/18 and runs/19 (2.91, 1.54, 0.96, 0.14 ns, from 3.35, 1.92, 1.73, 1.83); run 18's own margins missed run 19 by 10 and 20 ps at placement and the clock tree; no endpoint that met a margin fails on either | scripts/stage_margins.py, runs/18 and 19 |
| hold buffers | budget of the plan, about 900 cells | 570 (491 at SRAM inputs, 20 scan shift), 9,375 um2, 0.71% of standard-cell area; runs/15: 3,787 (2,738 scan shift, 732 SRAM inputs) | scripts/hold_buffers.tcl, runs/18 |
| RTL against the final netlist | proved | pass | sign-off rtl, runs/18 |
| LVS | clean | pass, 14 of 14 | sign-off lvs, runs/18 |
| DRC | clean | pass (kit's main and extra rules, 3 of 3, 3,915 s) | sign-off drc, runs/18 |
| standard cells | about 31,000 (plan) | 56,054 logic cells, 76,855 placed cells | sign-off size and placement, runs/18 |
| scan flush through 8 chains | all | 1,240 / 1,239 flops a chain, pass | scripts/scan_flush.sh, runs/18 |
| four-state reset check | no unknown control output | pass | tests/xcheck/run.sh, runs/18 |
| hand-off views | GDS, LEF, Liberty at both corners, netlist, SPEF at both corners, SDC | all written by `make views` from the release build; `make check-views` passes, every model figure within 2 ps of flat timing (tolerance 20 ps) | build/views, runs/18 |

## Release 1.2

The release build started from a fresh clone of commit 230d483 with an
empty build folder and 8 threads, and reached the routed database in
1 h 4 min. Its ECO then split a clock-gate enable net with a weak buffer
and missed setup by 0.54 ns, so it was stopped before sign-off. Commit
25b5646 holds nets that exceed the fanout limit only through antenna
diodes out of the ECO's repair. The same build folder was brought to
25b5646 and `make gds` reran only the ECO, fill and GDS (25 min), since
the content hashes of every earlier stage held. `make signoff
NUM_THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record` and `make views`
then ran on that build (runs/18, with the time of each stage, the tool
versions and the hashes of the synthesized netlist and the GDS). Release
1.2 differs from 1.1 in the clock tree and the hold repair (runs/17) and
in the ECO, and supersedes it.

`signoff run --release` was not run, because the endpoint correlation
still misses (see Open). 1.2 is therefore released from this build
**without sign-off**.

To rebuild every view from a checkout:

    make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record
    make views NUM_THREADS=8

Results go to `build/me_transform`, `build/signoff/me_transform` and
`build/views`. A target run with another thread count rebuilds from the
floorplan. Where it was tried (the clock tree and the detailed route), a
stage repeated exactly on the same database at a fixed thread count. Two
clean builds can still differ in the names of six buffers that synthesis
writes (see Open).

## Closed

- Sign-off of the release build (runs/18) by the command: SIGNOFF
  PASS, 29 checks, among them setup and hold in both modes at every corner,
  slew, capacitance and fanout, clock slew at typical, RTL against
  netlist, equivalence, gate-level simulation, crossings, DRC, LVS,
  antenna, routing, power and IR drop.
- Hold buffering at its cause (runs/17 and 18). The scan chains are
  ordered again by gated tree at the clock tree, the SRAM clock pins lose
  their own padding down to the earliest register, and the hold margin is
  0.05 ns with 0.10 ns at the SRAM inputs, on the measured step from the
  global route to extraction. Hold buffers fell from 3,787 on runs/15 to
  570 on runs/18.
- core_clk skew with margin: 0.532 ns at slow on runs/18 against the specification's 0.6 ns and the design target of 0.55 ns, from 0.593 ns on runs/15, with the insertion delay at 2.222 ns. The latest sink of runs/15
  (`dec_a_write`) hung on a leaf copy fed over 380 um from a gate clone of
  19 registers spread over 760 um; such groups are now split, leaf copies
  sit halfway to their feed, and the tree is held to a spread at the
  clock tree by padding its earliest branches (doc/flow_setup.rst).
- Stage margins derived again on runs/18 and tested on runs/19, a build
  of the same commit at 4 threads. Run 18's own table missed run 19 by 10
  and 20 ps at placement and the clock tree, so the table takes the larger
  of the two; the report names the endpoint class of the largest optimism
  at each stage, SRAM inputs at placement and the clock tree
  (doc/flow_setup.rst).
- The ECO counts fanout as sign-off does, without antenna diodes, and
  holds nets that pass 8 loads only through diodes out of `repair_design`.
- The idle-power check reads sign-off's extracted typical parasitics
  (runs/18: 14.3% extracted, 14.2% on the global-route estimate; runs/15: 13.6% and 13.5%).
- The block's share of the static drop is 0.5% of the supply, with 2.0%
  left to the chip (doc/integration.rst).
- Own targets met on the release build: core_clk insertion delay and
  skew, idle power, gated-flop share, cell lists, layer RC against
  OpenRCX, stage margins, scan flush through all 8 chains, the four-state
  reset check, the views check, and the floorplan and scan check in CI.
- The reset cases of both design reviews (R1 to R18) have bench runs that
  pass (doc/design_review.rst).

## Open

- Endpoint correlation: 441 of the 1,000 worst endpoints lie
  beyond 150 ps of extracted slack on runs/18 (389 on runs/15), 221 worse
  at the global route than extracted and 220 better; the largest gaps are
  the refine's chroma taps (0.91 ns) and the coarse array's gate enables
  (0.59 ns). Why the count rose from run 15 was not analysed. The
  estimate joins every pin to the centre of its 7.2 um GCell, so a short
  net across a GCell edge reads 2 to 3 times its extracted capacitance,
  while long nets spread 0.76 to 1.25 times their estimate with their
  coupling, and weak drivers turn that spread into up to 0.8 ns. Four
  attempts missed the target: layer values of the first route (runs/07,
  runs/10), sign-off's capacitance spread in every stage (runs/10),
  tables of run 10 (runs/12), and a 0.5 ns transition limit at the global
  route (runs/16, a trial not taken into the flow).
- Two clean builds can synthesize netlists that differ in the names of
  six buffers. The two builds of 230d483 that started together (runs/18
  and 19) wrote netlists that differ in 36 lines: `insbuf` puts a
  `sg13g2_buf_1` between each kept copy of `held_odd` in the DCT and the
  IDCT dot-product units, and the cell names `_215797_` to `_215802_` fall
  to the two units in a different order. Run 18's netlist is identical to
  run 15's. The tree and the clock-tree stage came out the same in both
  builds, but a route that starts from other names need not repeat. The
  release record gives the hash of the netlist, so that a rebuild can be
  compared.
- The full-load window of the idle-power check is a B picture, in which
  the inverse quantizer, the IDCT and the reconstruction do not run (B
  pictures are not reconstructed), so full load is the motion search at
  its heaviest, not every unit at once. A P-picture window was not
  measured.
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
  command and every own check, each with its failing case, and fails if
  the command or any check failed. The clock and idle-power checks fail
  when the command left no extracted SPEF.
- `make views` writes the hand-off views (GDS, LEF, Liberty at slow and
  fast, netlist, SPEF at slow and fast, SDC by mode) into `build/views`,
  and `make check-views` holds them to the final database.
- `make signoff SIGNOFF_ARGS=--record` records the sign-off figures in
  `runs/signoff.csv`; `SIGNOFF_JOBS` sets the command's job count
  (default `NUM_THREADS`, 8).
- `make hold-buffers` classes the hold buffers of the final database by
  endpoint, after `make signoff`, and `make release-record` writes the
  commit, tool versions and hashes of a build to `build/release_record.txt`.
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
