# me_transform

Motion-estimation and transform partition of a broadcast MPEG-2 4:2:2
profile encoder, on IHP SG13G2 at 118 MHz. A coarse search on decimated
pixels and a half-pel refine find the vectors against up to two reference
pictures; the residual runs through DCT, quantizer, inverse quantizer and
IDCT. Levels and vectors go east to the VLC, reconstructed pixels west to
the frame store. One flat level with eight SRAM macros.

![routed layout](runs/routed.png)

Status: routed to GDS once, **not signed off**. The first whole sign-off
run is open on the items of `signoff/pending`. Layout figures come from
the first route (runs/04, flow at commit 0e198dc before two later changes
to the clock-tree and global-route scripts, RTL of commit 78f07fd). Bench,
coverage and mutant figures come from the RTL and bench of this commit.

## Targets against results

| target | limit | result | run |
|---|---|---|---|
| macroblock period, B picture (`bench_mb_cycles`) | 2,800 cycles | 2,287 | sign-off bench, `+test=workload` |
| low-delay latency (`bench_mb_latency`) | 11,200 cycles | 5,130 | sign-off bench, `+test=lowdelay` |
| bench runs | 12 pass | 12 pass | sign-off bench |
| line and branch coverage | 90% | 97.9% and 95.1% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | sign-off mutants |
| setup, both modes, slow/typical/fast, extracted | 0 ns | met | sign-off slack, runs/05 |
| hold, both modes, extracted | 0 ns | -0.079 ns at fast (11 endpoints) | sign-off slack, runs/05 |
| core_clk insertion delay / skew | 2.7 / 0.6 ns | 3.536 / 0.639 ns at slow; 1.601 / 0.345 at fast | scripts/clock_report.py, runs/04 |
| static IR drop | 2.5% | 0.13% VDD, 0.17% VSS, fed over all 32 TopMetal1 pins (not yet at the chip's strap crossings) | sign-off ir, runs/05 |
| idle power against full load | 15% | 13.3% (typical, global-route parasitics) | scripts/idle_power.sh, runs/04 database |
| flops behind clock gates | 90% | 95.4% | scripts/check_gating.py on the routed database |
| instances from the generated cell lists | all | all 221,850 | scripts/check_cell_lists.py on the routed database |
| layer RC against OpenRCX | 5% per layer | +28 to +68% | scripts/rc_correlation.py, runs/04 |
| 1,000 worst endpoints, global route against extracted | 150 ps | 776 beyond | scripts/rc_correlation.py, runs/04 |
| stage margins | written with basis | 4.12 / 1.66 / 0.57 / 0.42 ns | doc/flow_setup.rst |
| utilization at floorplan | 53% | 53.0% | floorplan check |
| standard cells | about 31,000 (plan) | 55,834 without ABC buffers | runs/01, runs/03 |
| IEEE 1180 on the model's IDCT | 5 figures | all within limits | model/ieee1180.py |
| scan flush through 8 chains | all | 8 x 1,237, pass on the placed database | scripts/scan_flush.sh |
| four-state reset check | no unknown control output | pass | tests/xcheck/run.sh |

## Open

- Sign-off items in `signoff/pending`: clock fanout over 8 on 19 clock
  roots, unbuffered scan ports, hold at the fast corner, the lockup
  latch's clock slew, the RTL-against-netlist check (272 registers not
  proved equal, cause not yet found), and the project's own clock
  insertion and RC correlation targets. LVS passes; DRC had not finished
  at this commit (runs/05). The clock-tree stage now splits the high-fanout
  roots and the global route repairs hold with a 0.15 ns margin; neither
  change is routed yet.
- The block is 1.8 times the planned cell count, so the die is 2,364 x
  1,576 um rather than the planned 2,030 to 2,140 um wide core (runs/01).
- Not yet written: the hand-off views (LEF, Liberty per corner, SPEF,
  SDC) and `make views`; `runs/signoff.csv` for the record check.
- Four mutants survive; each is shown to change nothing at the ports
  (doc/verification.rst).

## Use

Tools the project needs: OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 and the machine's sign-off command
`signoff`, which is the project's sign-off. The IHP SG13G2 kit is read
from `$PDK_ROOT/ihp-sg13g2`.

- `make ci` is the test command that `.ci/run` calls: lock, design, bench,
  coverage and mutants in sign-off, the flow through global placement with
  its own checks, the early sign-off run on the placed database, and the
  floorplan and scan check.
- `make gds` runs synthesis to GDS; each stage saves a database under
  `build/me_transform/` and reruns only when the content of its inputs
  changes. `make signoff` then runs the sign-off command and every own
  check.
- `tests/unit/*/run.sh` run the unit benches; `python3 model/ieee1180.py`
  runs the IDCT accuracy procedure; `python3 -m model.gen_cases` writes the
  bench vectors.

## Documents

- `doc/plan.rst`: the specification, floorplan and clocking.
- `doc/interface.rst`: ports, packets, resets and conflicts.
- `doc/design_review.rst`: review findings and what covers them.
- `doc/verification.rst`: the bench runs and what they check.
- `doc/flow_setup.rst`: the flow set-up, correlation and stage margins.
- `runs/`: the run table and run records.
