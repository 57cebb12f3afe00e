# me_transform

Motion-estimation and transform partition of a broadcast MPEG-2 4:2:2
profile encoder, on IHP SG13G2 at 118 MHz. A coarse search on decimated
pixels and a half-pel refine find the vectors against up to two reference
pictures; the residual runs through DCT, quantizer, inverse quantizer and
IDCT. Levels and vectors go east to the VLC, reconstructed pixels west to
the frame store. One flat level with eight SRAM macros.

Status: trial netlist. Not signed off.

## Targets against results

| target | limit | result | run |
|---|---|---|---|
| macroblock period, B picture | 2,800 cycles | not yet measured | |
| low-delay latency | 11,200 cycles | not yet measured | |

## Layout

Not yet placed.

## Use

Tools the project needs: OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, Python 3 and the machine's sign-off command `signoff`.
The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`.

- `make ci` is the test command that `.ci/run` calls.

## Documents

- `doc/plan.rst`: the specification, floorplan and clocking.
- `doc/interface.rst`: ports, packets, resets and conflicts.
- `doc/design_review.rst`: review findings and what covers them.
- `runs/`: the run table and run records.
