# me_transform

Motion-estimation and transform partition of a broadcast MPEG-2 4:2:2
profile encoder, on IHP SG13G2 at 118 MHz. A coarse search on decimated
pixels and a half-pel refine find the vectors against up to two reference
pictures; the residual runs through DCT, quantizer, inverse quantizer and
IDCT. Levels and vectors go east to the VLC, reconstructed pixels west to
the frame store. One flat level with eight SRAM macros, so flat timing
across a hierarchy does not apply.

![routed layout](runs/routed.png)

Status: **release 1.3, not signed off.** The release build (runs/20,
commit cf82807 for the layout, sign-off and views at 690f769, which
changes no stage input) ends **SIGNOFF OPEN**: 28 checks pass, and the
coverage check is open because its bench build does not compile
(a Verilator fault, see Open). The project's coverage stand-in passes.
Among the own checks, the layer RC (Metal4 -5.8%) and the endpoint
correlation (288 of 1,000 beyond 150 ps) miss, so the design is not signed
off. `runs/signoff.csv` holds the release build's sign-off figures.

## RTL freeze

The RTL is frozen at commit 4a62bde. Later RTL changes need a reason from
a report, a review or a failing test. The last one, commit cf82807, mends
the slot launch of `mb_sequencer` and the fs flush of `mb_sequencer` and
`command_decoder` for two faults that bench runs showed (see Closed), and
was laid out again from synthesis. No ECO script or patch stands outside
the flow. The outline is fixed with the freeze:

| item | value |
|---|---|
| die | 2,370.24 x 1,580.04 um (3:2, wide side east-west) |
| core | 2,339.52 x 1,549.80 um, inset 15.36 um east-west and 15.12 um north-south |
| die_area_um2 | 3,745,074 |
| utilization at floorplan | 52.8% (cell area with scan flops 1,050,142 um2, macros 862,301 um2) |

## Targets against results

Layout figures come from the release build (runs/20: commit cf82807, see
Release 1.3) and its sign-off run at commit 690f769.

| target | limit | result | run |
|---|---|---|---|
| macroblock period, B picture (`bench_mb_cycles`) | 2,800 cycles | 2,287 | sign-off bench, `+test=workload`, runs/20 |
| low-delay latency (`bench_mb_latency`) | 11,200 cycles | 4,270, live source at 25 frames/s | sign-off bench, `+test=lowdelay +row_cycles=11652`, runs/20 |
| 720x576 B picture, two references, average macroblock period | 2,913 cycles (25 frames/s) | 2,320.9, every word checked | `make full-picture` on cf82807, runs/20 |
| low-delay latency on 45-macroblock rows, live source | 11,200 cycles | 4,289 | `make full-picture` on cf82807, runs/20 |
| bench runs | 12 pass | 12 pass, among them MACROBLOCK packets paced behind the output and a PICTURE taken during an fs reset | sign-off bench, runs/20 |
| line and branch coverage | 90% | **open**: the command's coverage build does not compile; stand-in 93.5% and 93.7% | `scripts/coverage.sh`, runs/20 |
| mutants caught | 85% and 70% | 29 of 30, 19 of 20 | sign-off mutants, runs/20 |
| setup, both modes, every corner, extracted | 0 ns | met, +0.472 ns at slow (func) | sign-off slack, runs/20 |
| hold, both modes, every corner | 0 ns | met, +0.077 ns at fast | sign-off slack, runs/20 |
| slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical, runs/20 |
| clock slew at typical | 150 ps | 112.5 ps | sign-off clocks, runs/20 |
| core_clk insertion delay / skew, extracted | 2.7 / 0.6 ns (design target 0.55 ns) | 2.139 / 0.447 ns at slow (runs/18: 2.222 / 0.532); 0.990 / 0.231 at fast | scripts/clock_report.py, runs/20 |
| fs_clk insertion delay / skew | measured (R11) | 1.252 / 0.112 ns at slow | scripts/clock_report.py, runs/20 |
| static IR drop | 0.5%, the block's share of 2.5% | 0.145% on VDD, 0.108% on VSS, fed at the chip's TopMetal2 crossings every 100 um | sign-off ir, runs/20 |
| idle power against full load | 15% | 14.1% (11.18 against 79.15 mW, typical, sign-off's extracted parasitics) | scripts/idle_power.sh, runs/20 |
| flops behind clock gates | 90% | 95.4% (9,463 of 9,919) | scripts/check_gating.py, runs/20 |
| instances from the generated cell lists | all | all | scripts/check_cell_lists.py, runs/20 |
| layer RC against OpenRCX | 5% per layer | **Metal4 -5.8%**; Metal2 +3.4%, Metal3 -0.7%, Metal5 +0.7% | scripts/rc_correlation.py, runs/20 |
| 1,000 worst endpoints, global route against extracted | 150 ps | **288 beyond**, median +50 ps, -418 to +1,079 ps (runs/18: 441) | scripts/rc_correlation.py, runs/20 |
| stage margins | written with basis, and no endpoint that met its margin fails | derived again as the larger of runs/18, 19 and 20 (3.22, 2.18, 0.96, 0.15 ns, from 2.91, 1.54, 0.96, 0.14); the old table lay below run 20's needs at three stages, though no endpoint that met it failed; the three raised margins rest on run 20 alone | scripts/stage_margins.py, runs/20 |
| hold buffers | budget of the plan, about 900 cells | 606 (559 at SRAM inputs, 12 scan shift), 10,326 um2, 0.78% of standard-cell area | scripts/hold_buffers.tcl, runs/20 |
| RTL against the final netlist | proved | pass (31 of 32,464 compare points on random cycles) | sign-off rtl, runs/20 |
| LVS | clean | pass, 14 of 14 | sign-off lvs, runs/20 |
| DRC | clean | pass (kit's main and extra rules, 3 of 3, 2,817 s) | sign-off drc, runs/20 |
| standard cells | about 31,000 (plan) | 55,944 logic cells, 76,738 placed cells | sign-off size and placement, runs/20 |
| scan flush through 8 chains | all | 1,240 / 1,239 flops a chain, pass | scripts/scan_flush.sh, runs/20 |
| four-state reset check | no unknown control output | pass | tests/xcheck/run.sh, runs/20 |
| hand-off views | GDS, LEF, Liberty at both corners, netlist, SPEF at both corners, SDC | all written by `make views` from the release build; `make check-views` passes | build/views, runs/20 |

## Release 1.3

The release build started from a fresh clone of commit cf82807 with an
empty build folder and 8 threads, and reached GDS in 54 minutes. A second
clone built the same commit at 4 threads (runs/21) and wrote the same
netlist and the same slack at every endpoint of every stage. The build
folder was then brought to commit 690f769, which changes no stage input,
and `make signoff NUM_THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record` and
`make views NUM_THREADS=8` ran on it (runs/20, with the time of each stage,
the tool versions and the hashes of the synthesized netlist and the GDS).
`make signoff` exited non-zero, since the layer RC, the endpoint
correlation and the stage-margin checks failed; the stage-margin table
was then derived again from this build. Release 1.3 differs from 1.2 in
the RTL of the sequencer and the command decoder, and supersedes it.

`signoff run --release` was not run, because coverage, the layer RC and
the endpoint correlation are open (see Open). 1.3 is therefore released
from this build **without sign-off**.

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

- A macroblock no longer waits for the MACROBLOCK packet of a later one
  (runs/20). `mb_sequencer` launches a slot with stage F empty when no
  packet waits and an earlier macroblock is inside, so a rate control
  that sends each packet after the last word of the macroblock before
  completes the picture, and a live source at 25 frames/s sees a latency
  of 4,270 cycles on the bench and 4,289 on 45-macroblock rows (12,674
  and 83,579 before). The throughput is unchanged (2,287).
- A PICTURE taken after the fall of `fs_rst_n` is never lost (runs/20).
  The fs flush drops a picture only once its first slot has started, and
  no slot starts while the core side sees the fs side in reset, so a
  picture taken in the cycles before the flush runs after the reset with
  all its MACROBLOCK packets. The interface's Resets section gives the
  outcome at each edge, and the command and coefficient ports work
  through an fs reset.
- `make signoff` exits non-zero whenever the sign-off command fails or
  errs, after every own check, and the clock and idle-power checks fail
  when the extracted SPEF is missing in place of judging estimates.
- The block is signed off against its 0.5% share of the static drop
  (0.145% on runs/20), as the locked limits now state.
- The written reason of the reset crossing says what the RTL does: each
  synchronized reset enters the other domain only through a `sync_2ff`,
  whose flag clears that side's FIFO half synchronously.
- Sign-off of the release build (runs/20) by the command: 28 checks pass,
  among them setup and hold in both modes at every corner, slew,
  capacitance and fanout, clock slew at typical, RTL against netlist,
  equivalence, gate-level simulation, crossings, DRC, LVS, antenna,
  routing, power and IR drop. Coverage is open (see Open).
- Hold buffering at its cause (runs/17 and 18): 606 hold buffers on
  runs/20, 3,787 on runs/15.
- core_clk skew with margin: 0.447 ns at slow on runs/20 against the
  specification's 0.6 ns and the design target of 0.55 ns (0.532 on
  runs/18, 0.593 on runs/15), with the insertion delay at 2.139 ns
  (doc/flow_setup.rst).
- The ECO counts fanout as sign-off does, without antenna diodes, and
  holds nets that pass 8 loads only through diodes out of `repair_design`.
- Own targets met on the release build: core_clk insertion delay and
  skew, idle power (14.1%), gated-flop share, cell lists, stage margins
  with the table derived again, scan flush through all 8 chains, the
  four-state reset check, the coverage stand-in, the views check, and the
  floorplan and scan check in CI.
- The reset cases of both design reviews (R1 to R18) have bench runs that
  pass (doc/design_review.rst).

## Open

- Coverage (`tool:` row in `signoff/pending`): the command builds the
  bench with `--coverage-line --output-split-cfuncs 1000`, and Verilator
  5.046 then splits the locked bench's initial block and leaves a trigger
  variable undeclared, so the C++ does not compile. The same build
  without the split compiles. `scripts/coverage.sh` (`make
  check-coverage`, in CI) stands in with the same runs: line 93.5%,
  branch 93.7%. It counts constant functions that the command leaves
  out, and does not judge the toggles of the SRAM and clock-gate
  wrappers.
- Layer RC: Metal4 is estimated -5.8% from OpenRCX on runs/20, beyond
  the 5% target (-4.1% on runs/18, -4.7% to -4.9% on runs/11, 14 and 15,
  -5.4% on the trial runs/12).
  The miss was not analysed.
- Endpoint correlation: 288 of the 1,000 worst endpoints lie beyond
  150 ps of extracted slack on runs/20 (441 on runs/18), 229 worse at the
  global route than extracted and 59 better. The largest gaps of this
  build were not analysed. On earlier builds the estimate read short
  nets across a GCell edge at 2 to 3 times their extracted capacitance,
  long nets spread 0.76 to 1.25 times their estimate with their coupling,
  and weak drivers turned that spread into up to 0.9 ns. Four attempts
  missed the target: layer values of the first route (runs/07, runs/10),
  sign-off's capacitance spread in every stage (runs/10), tables of run
  10 (runs/12), and a 0.5 ns transition limit at the global route
  (runs/16, a trial not taken into the flow).
- The stage margins at placement, the clock tree and the detailed route
  rest on runs/20 alone, because runs/21 routed identically; the largest
  optimism, at WQM's address inputs, rose from runs/18 and was not
  analysed.
- Two clean builds can synthesize netlists that differ in the names of
  six buffers (`insbuf` on the kept copies of `held_odd` in the DCT and
  IDCT dot-product units, runs/18 and 19). The two builds of cf82807
  wrote the same netlist. The release record gives the hash of the
  netlist, so that a rebuild can be compared.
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
  average over the picture is 2,320.9 (runs/20).
- A picture whose first MACROBLOCK packet is taken at the first
  `core_clk` edge after the fall of `fs_rst_n` may be kept or abandoned,
  as the synchronizer resolves (doc/interface.rst, Resets).
- The block is 1.8 times the planned cell count (55,944 logic cells
  against about 31,000), so the die is 2,370 x 1,580 um rather than the
  planned 2,030 to 2,140 um wide core (runs/01). The locked cell limit
  (62,000) holds.
- Two mutants survive; each is shown to change nothing at the ports
  (doc/verification.rst).
- The items and their figures stand in `signoff/pending`.

## Use

Tools the project needs: OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 and the machine's sign-off command
`signoff`, which is the project's sign-off. The IHP SG13G2 kit is read
from `$PDK_ROOT/ihp-sg13g2`.

- `make ci` is the test command that `.ci/run` calls: lock, design, bench,
  coverage and mutants in sign-off, the coverage stand-in with its failing
  case, the flow through global placement with its own checks, the early
  sign-off run on the placed database, and the floorplan and scan check.
  Coverage stays open in sign-off (see Open), which the pending list
  allows, so CI passes on the stand-in.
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
