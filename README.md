# me_transform

Motion-estimation and transform partition of a broadcast MPEG-2 4:2:2
profile encoder, on IHP SG13G2 at 118 MHz. A coarse search on decimated
pixels and a half-pel refine find the vectors against up to two reference
pictures; the residual runs through DCT, quantizer, inverse quantizer and
IDCT. Levels and vectors go east to the VLC, reconstructed pixels west to
the frame store. One flat level with eight SRAM macros.

![placed layout](runs/placed.png)

Status: placed, not routed, not signed off. The figures below come from
commit 78f07fd (RTL and flow), with the functional constraints of the commit that adds this line.

## Targets against results

| target | limit | result | run |
|---|---|---|---|
| macroblock period, B picture (`bench_mb_cycles`) | 2,800 cycles | 2,287 | signoff bench, `+test=workload` |
| low-delay latency (`bench_mb_latency`) | 11,200 cycles | 5,130 | signoff bench, `+test=lowdelay` |
| bench runs | 12 pass | 12 pass | signoff bench |
| line and branch coverage | 90% | 97.9% and 95.1% | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff mutants |
| setup WNS after placement, slow corner, ideal clocks | -0.42 ns (stage target) | +0.080 (flow constraints), +0.671 (functional sign-off constraints) | runs/03 |
| utilization at floorplan | 53% | 53.0% | floorplan check |
| flops behind clock gates | 90% | 95.2% | scripts/check_gating.py on run 02 |
| instances from the generated cell lists | all | all | scripts/check_cell_lists.py, run 02 |
| standard cells | about 31,000 (plan) | 55,962 without ABC buffers | run 03 |
| IEEE 1180 on the model's IDCT | 5 figures | all within limits | model/ieee1180.py |
| setup and hold with parasitics, both modes and corners | 0 ns | not yet routed | |
| core_clk skew and insertion | 0.6 and 2.7 ns | no clock tree yet | |
| static IR drop | 2.5% | no grid analysis yet | |
| idle power against full load | 15% | not yet measured | |
| RC correlation, stage margins | 5%, 150 ps | not yet measured | |

## Open

- No clock tree, routing, GDS or whole sign-off run yet.
- The block is 1.8 times the planned cell count. The core is sized from
  the synthesized area at 53%, so the die is 2,364 x 1,576 um instead of
  the planned 2,030 to 2,140 um wide core. See runs/01.
- Not yet written: the scan flush simulation, idle power, RC correlation,
  stage margins, clock skew and insertion scripts, and the crossing list
  for sign-off.
- Four mutants survive; each is shown to change nothing at the ports
  (doc/verification.rst).

## Use

Tools the project needs: OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 and the machine's sign-off command
`signoff`. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`.

- `make ci` is the test command that `.ci/run` calls: lock, design, bench,
  coverage and mutants in sign-off, the flow through global placement with
  its own checks, the early sign-off run on the placed database, and the
  floorplan and scan check.
- `make place` runs synthesis through placement with repair; each stage
  saves a database under `build/me_transform/` and reruns only when the
  content of its inputs changes.
- `tests/unit/*/run.sh` run the unit benches; `tests/xcheck/run.sh` runs
  the four-state reset check in Icarus; `python3 model/ieee1180.py` runs
  the IDCT accuracy procedure; `python3 -m model.gen_cases` writes the
  bench vectors.

## Documents

- `doc/plan.rst`: the specification, floorplan and clocking.
- `doc/interface.rst`: ports, packets, resets and conflicts.
- `doc/design_review.rst`: review findings and what covers them.
- `doc/verification.rst`: the bench runs and what they check.
- `runs/`: the run table and run records.
