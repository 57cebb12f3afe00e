# me_transform

Motion-estimation and transform partition of a broadcast MPEG-2 4:2:2
profile encoder, on IHP SG13G2 at 118 MHz. A coarse search on decimated
pixels and a half-pel refine find the vectors against up to two reference
pictures; the residual runs through DCT, quantizer, inverse quantizer and
IDCT. Levels and vectors go east to the VLC, reconstructed pixels west to
the frame store. One flat level with eight SRAM macros, so flat timing
across a hierarchy does not apply.

![routed layout](runs/routed.png)

Status: **release 1.6, not signed off.** The release build (runs/26,
the tree of commit b7f1c31, with sign-off and views on the same build)
ends **SIGNOFF PASS** by the sign-off command (29 checks pass). Among the own checks
only the endpoint correlation misses (148 of 1,000 beyond 150 ps), so the
design is not signed off. The GDS has no antenna fault with the wire and
gates inside the SRAMs, and the detailed-route stage margin, derived
again for the present ECO, holds. `runs/signoff.csv` holds the release
build's sign-off figures.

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

Layout figures come from the release build (runs/26: the tree of commit
b7f1c31, see Release 1.6) and its sign-off run on the same build.

| target | limit | result | run |
|---|---|---|---|
| macroblock period, B picture (`bench_mb_cycles`) | 2,800 cycles | 2,287 | sign-off bench, `+test=workload`, runs/26 |
| low-delay latency (`bench_mb_latency`) | 11,200 cycles | 4,270, live source at 25 frames/s | sign-off bench, `+test=lowdelay +row_cycles=11652`, runs/26 |
| 720x576 B picture, two references, average macroblock period | 2,913 cycles (25 frames/s) | 2,320.9, every word checked | `make full-picture` on cf82807, runs/20 |
| low-delay latency on 45-macroblock rows, live source | 11,200 cycles | 4,289 | `make full-picture` on cf82807, runs/20 |
| bench runs | 12 pass | 12 pass, among them MACROBLOCK packets paced behind the output and a PICTURE taken during an fs reset | sign-off bench, runs/26 |
| line and branch coverage | 90% | 97.958% of lines (2,735 of 2,792), 95.508% of branches (1,127 of 1,180) | sign-off coverage, runs/26 |
| mutants caught | 85% and 70% | 29 of 30, 19 of 20 | sign-off mutants, runs/26 |
| setup, both modes, every corner, extracted | 0 ns | met, +0.459 ns at slow (func) | sign-off slack, runs/26 |
| hold, both modes, every corner | 0 ns | met, +0.060 ns at fast | sign-off slack, runs/26 |
| slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical, runs/26 |
| clock slew at typical | 150 ps | met | sign-off clocks, runs/26 |
| core_clk insertion delay / skew, extracted | 2.7 / 0.6 ns (design target 0.55 ns) | met: 2.187 / 0.529 ns at slow; 1.048 / 0.304 at fast | scripts/clock_report.py, runs/26 |
| fs_clk insertion delay / skew | measured (R11) | 1.240 / 0.104 ns at slow | scripts/clock_report.py, runs/26 |
| static IR drop | 0.5%, the block's share of 2.5% | 0.136% on VDD, 0.113% on VSS (1.63 and 1.35 mV), fed at the chip's TopMetal2 crossings every 100 um | sign-off ir, runs/26 |
| idle power against full load | 15% | 14.0% (11.15 against 79.56 mW, typical, sign-off's extracted parasitics) | scripts/idle_power.sh, runs/26 |
| flops behind clock gates | 90% | 95.4% (9,463 of 9,919) | scripts/check_gating.py, runs/26 |
| instances from the generated cell lists | all | all | scripts/check_cell_lists.py, runs/26 |
| layer RC against OpenRCX | 5% per layer | met: Metal2 +0.3%, Metal3 -2.0%, Metal4 -1.0%, Metal5 +2.6% | scripts/rc_correlation.py, runs/26 |
| 1,000 worst endpoints, global route against extracted | 150 ps | **148 beyond**, median +8 ps, -240 to +340 ps (runs/24: 154) | scripts/rc_correlation.py, runs/26 |
| stage margins | written with basis, and no endpoint that met its margin fails | met: runs/26 needs 2.24, 1.17, 0.54, 0.25 ns against the table's 3.22, 2.18, 0.96, 0.25 (placement to global route derived on runs/18 to 20, the detailed route on runs/26 alone); no endpoint that met its margin fails | scripts/stage_margins.py, runs/26 |
| hold buffers | budget of the plan, about 900 cells | 554 (454 at SRAM inputs, 33 scan shift, 10 from the ECO), 8,905 um2, 0.64% of standard-cell area | scripts/hold_buffers.tcl, runs/26 |
| RTL against the final netlist | proved | pass (31 of 32,464 compare points on random cycles) | sign-off rtl, runs/26 |
| LVS | clean | pass, 14 of 14 | sign-off lvs, runs/26 |
| DRC | clean | pass (kit's main and extra rules, 3 of 3, 5,734 s) | sign-off drc, runs/26 |
| antenna ratio on the GDS, with the wire and gates inside the SRAMs | 200, cumulative (kit) | met, no fault, with a diode at every SRAM pin (runs/24: 1 net at 244 on Metal3) | scripts/antenna_gds.sh, runs/26 |
| standard cells | about 31,000 (plan) | 55,944 logic cells in synthesis, 82,101 placed cells (3,135 buffers from the 0.5 ns transition limit) | sign-off size and placement, runs/26 |
| scan flush through 8 chains | all | pass, FLUSH MATCH on 8 chains | scripts/scan_flush.sh, runs/26 |
| four-state reset check | no unknown control output | pass | tests/xcheck/run.sh, runs/26 |
| hand-off views | GDS, LEF, Liberty at both corners, netlist, SPEF at both corners, SDC | all written by `make views` from the release build; `make check-views` passes | build/views, runs/26 |

## Release 1.6

The release build ran `make gds NUM_THREADS=8` in a worktree of commit
b7f1c31. Synthesis to the clock tree came from a `make gds` build of
b7c217e, whose stage hashes equal those of b7f1c31, so make kept them and
built the rest (runs/26, with the time of each stage). `signoff run
signoff/me_transform.toml -j 8 --record`, every own check of `make
signoff` with its failing case, `make views` and `make check-views` ran
on the same build. The own checks ran by hand with the Makefile's
targets beside the sign-off run, and the endpoint correlation failed.
Release 1.6 has the RTL and constraints of release 1.5. The SRAM pins
have antenna diodes, the clock leaves across an SRAM are copied ahead of
the global route, and the ECO repairs hold to the signed-off constraints
with `sg13g2_buf_1` stages (doc/flow_setup.rst). It supersedes release
1.5, whose GDS breaks the antenna rule at one SRAM pin.

`signoff run --release` was not run, because the endpoint correlation
misses (see Open). 1.6 is therefore released from this build **without
sign-off**.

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
  (0.128% on runs/24), as the locked limits now state.
- The written reason of the reset crossing says what the RTL does: each
  synchronized reset enters the other domain only through a `sync_2ff`,
  and the core side holds its FIFO halves clear while `fs_active` is low.
- Sign-off of the release build (runs/26) by the command: SIGNOFF PASS,
  29 checks, among them setup and hold in both modes at every corner,
  slew, capacitance and fanout, clock slew at typical, coverage,
  RTL against netlist, equivalence, gate-level simulation, crossings,
  DRC, LVS, antenna, routing, power and IR drop.
- Detailed-route stage margin (runs/26). The ECO's hold buffers were
  `sg13g2_dlygate4sd3_1` cells that took up to 0.912 ns of setup after
  the detailed route (runs/25). The clock leaves across an SRAM are now
  copied ahead of the global route's hold repair, and the ECO repairs hold
  to the signed-off SRAM uncertainty with `sg13g2_buf_1` stages, so the
  largest optimism fell to 0.196 ns, and 0.005 ns at the SRAM inputs. The
  margin was derived again for the changed ECO, at 0.25 ns.
- Layer RC within 5% of OpenRCX on every layer (runs/22). The open sides
  of a wire now take the metal below and above with 0.3 um beside a
  crossing wire, and the length is the one that OpenRCX extracts
  (doc/flow_setup.rst, Layer RC).
- Hold buffering at its cause (runs/17 and 18): 597 hold buffers on
  runs/24, 3,787 on runs/15.
- The ECO counts fanout as sign-off does, without antenna diodes, and
  holds nets that pass 8 loads only through diodes out of `repair_design`.
- core_clk skew within 0.6 ns again (runs/24): 0.529 ns at slow and
  0.304 ns at fast on runs/26, against 0.613 ns on runs/22. The coarse array's clock
  nets that cross the decimated-window SRAM route around it, which the
  placement estimate did not see. The clock tree now trims its branches
  with each clock pin's route delay, and registers across an SRAM from their
  leaf get a copy of the leaf (doc/flow_setup.rst).
- Own targets met on the release build: core_clk skew and insertion
  delay, the layer RC, idle power (13.9%), gated-flop share, cell lists,
  scan flush through all 8 chains, the four-state reset check, the views
  check, and the floorplan and scan check in CI.
- The reset cases of both design reviews (R1 to R18) have bench runs that
  pass (doc/design_review.rst).

## Open

- Antennas at the SRAM pins, a `tool:` row in `signoff/pending`. The
  sign-off command's antenna check sees an SRAM only through its LEF, and
  passed the GDS of runs/24, which breaks the kit's rule at
  `u_pred.u_macro/B_ADDR[7]` (244 on Metal3 against 200). `make
  check-antennas`, a stricter copy of the kit's deck run on the GDS,
  stands in. The flow now puts a diode beside every SRAM input and every
  gate that an SRAM output drives, and that check finds no fault on the
  GDS of runs/26.
- Endpoint correlation: 148 of the 1,000 worst endpoints lie beyond
  150 ps of extracted slack on runs/26 (154 on runs/24, 317 on runs/22,
  288 on runs/20), 101 worse at the global route than extracted and 47
  better. What is left is mostly pessimism, which the diagnosis of
  earlier builds puts on short nets across a GCell edge and on the
  coupling spread of long nets. The paths of runs/26 were not compared
  net by net. Five attempts missed the target (doc/flow_setup.rst, Open
  points).
- The detailed-route margin (0.25 ns) rests on runs/26 alone, the only
  build of the present ECO, and was not tested on a build it did not
  come from. An ECO hold repair that needs more than one `sg13g2_buf_1`
  on an endpoint can take more than it. The other three margins rest on
  runs/18 to 20, and runs/26 needs less at each.
- The ECO still copied one clock leaf across the decimated-window SRAM
  on runs/26 (5 registers), which passed 150 ps of slew only on extracted
  wires, so its second pass ran. That pass found nothing to repair.
- Two `make` runs started at the same moment in one checkout race on
  `build/setup/setup.sha.new`, and one of them stops (seen once on
  runs/26, when four ran at once). Targets run one at a time, or started
  apart, are not affected.
- Two clean builds can synthesize netlists that differ in the names of
  six buffers (`insbuf` on the kept copies of `held_odd` in the DCT and
  IDCT dot-product units, runs/18 and 19). The two builds of cf82807
  wrote the same netlist, as did the two builds of 81f52bd. The release record gives the hash of the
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
  `core_clk` edge after the fall of `fs_rst_n`, or before a fall that
  meets the edge where the core samples the release of the previous fs
  reset, may be kept or abandoned, as the synchronizer resolves
  (doc/interface.rst, Resets).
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
