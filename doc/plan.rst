me_transform specification
==========================

``me_transform`` finds motion vectors and forms the coded residual for the
MPEG-2 4:2:2 profile at main level encoder. For each macroblock it runs a
coarse search on 2:1 decimated pixels over +-32 horizontal and +-12
vertical full pixels against up to two reference pictures, refines the
best coarse vector to half-pel, picks forward, backward or interpolated
prediction, and passes the residual through DCT, quantizer, inverse
quantizer and IDCT. Levels, vectors and macroblock types go east to the
VLC. Reconstructed pixels of I and P pictures go west to the frame store.

The ports, packet formats, reset behaviour and the outcome of every
resource conflict are in the interface document (Interface of
me_transform). This document gives the macroblock pipeline, the units, the
memories, the floorplan and the clocking, and derives the main sizes.

The block is one flat level on IHP SG13G2. A hierarchy would only add
abstracts and split the IR-drop budget further, and flat timing across a
hierarchy does not apply. The block's drop adds to that of the chip's grid,
so the block takes 0.5% of the 2.5% static drop and the chip keeps 2.0%.

Macroblock period
-----------------

A 4:2:2 macroblock holds 16x16 luma pixels and two 8x16 chroma blocks,
512 pixels in eight 8x8 blocks. 720x576 pixels at 25 frames/s is 45 x 36
macroblocks, 40,500 a second. At 118 MHz that leaves 2,913 ``core_clk``
cycles a macroblock. We design for 2,800, which keeps 4% for row changes
and the frame store's answer time.

Three stages run at once on successive macroblocks and hand over once per
macroblock slot. Fill runs one macroblock ahead of them.

.. list-table::
   :header-rows: 1

   * - stage
     - work per macroblock
     - budget (cycles)
   * - fill
     - current macroblock, decimation strips for the next coarse search,
       full-resolution strips for the next refine
     - overlaps the others
   * - coarse
     - 2 x 416 candidates of 64 decimated pixels on P processing elements
     - 2,500 at P = 24
   * - refine
     - 9 integer and 8 half-pel positions per reference, interpolated
       candidate, mode, luma and chroma prediction into PRED
     - 2,400
   * - transform
     - residual, DCT, quantizer, inverse quantizer, IDCT and
       reconstruction of 8 blocks
     - 1,200

A slot carries fill for macroblock k+1, coarse for k, refine for k-1 and
transform for k-2. It ends when every unit started in it has finished,
so the slot length is that of the slowest unit. The sequencer inserts a
bubble at a row change, because the ring buffers of the new row overlap
the slots that the last search of the old row still reads.

The latency from the last current-picture pixel of macroblock k to its
last level is one wait for the coarse stage plus three slots, about 9,600
cycles at most, under the 11,200 cycles of the low-delay mode. Low delay is
a use of P pictures only and needs no mode of its own.

Search geometry
---------------

The window of the macroblock at luma column X spans columns X - 32 to
X + 47 and rows Y - 12 to Y + 27. The coarse grid steps by two full pixels:
horizontal -32 to +30 and vertical -12 to +12, 32 x 13 = 416 positions.
The refine adds +-1 full pixel and then +-0.5. A position whose pixels,
interpolation taps included, leave the picture or the window
[-32, +31.5] x [-12, +12] is skipped, in the model and in the RTL alike,
so the choice never depends on what fill has written at the ring's edge.
Vectors then need f_code 3 horizontally and f_code 2 vertically.

The exact rules (decimation, candidate order, ties, half-pel
interpolation, mode choice, chroma vectors) are given once, in the
normative rules below and in the reference model
(``model/me_transform.py``), which defines every output bit.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``fs_interface``
     - fs_clk and core_clk
     - west port registers, three asynchronous FIFOs (fill 64 bits,
       requests 32, reconstruction 64) with Gray pointers, owed-beat
       counter, fs reset synchronizer
   * - ``window_fill``
     - core_clk
     - fetch requests, beat routing, writes to WIN0/WIN1, decimation into
       DEC, writes to CUR, memory port arbitration
   * - ``coarse_array``
     - core_clk
     - P ``coarse_pe`` instances, reference feed from DEC, minimum select
   * - ``refine``
     - core_clk
     - 8 lanes, word aligner on WIN0/WIN1, half-pel interpolation, SAD
       tree, mode decision, luma and chroma prediction into PRED
   * - ``dct``, ``quantizer``, ``inverse_quantizer``, ``idct``,
       ``reconstruct``
     - core_clk
     - 2-D transforms through TRA and TRB, weighting with WQM, mismatch
       control, add and clip
   * - ``command_decoder``, ``mb_sequencer``, ``coefficient_output``
     - core_clk
     - command and configuration packets, WQM loading, slot control,
       output packing

SRAMs, clock gates and synchronizers sit behind wrappers (``sram_*``,
``clock_gate`` on sg13g2_slgcp_1, ``sync_2ff``, ``reset_sync``).

The coarse array is sized by ``PE_COUNT`` (24 to 40). The search range and
the macroblock period hold across that range. We set it from the first
synthesis to come nearest the planned 31,000 cells (see the run records).

Memories
--------

All eight are kit macros on ``core_clk``. A_DLY and B_DLY are tied to 1 and
the BIST pins are tied off. On a two-port macro, port A reads and writes
and port B only reads.

.. list-table::
   :header-rows: 1

   * - name
     - macro
     - size (um)
     - use
   * - WIN0, WIN1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - full-resolution luma window of reference 0 and 1, a ring of 96
       columns x 40 rows, 8 pixels a word (480 words)
   * - DEC
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - decimated windows of both references, rings of 48 x 20, 4 pixels a
       word (480 words), and two decimated current macroblocks (32 words)
   * - CUR
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - four current-macroblock slots of 128 words: fill k+1, coarse k,
       refine k-1, transform k-2
   * - PRED
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - two prediction slots of 128 words; refine writes one while the
       transform reads the other twice
   * - TRA, TRB
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 419.95 x 136.97
     - DCT and IDCT transposes
   * - WQM
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - intra and non-intra matrices for luma and chroma, weight and
       reciprocal

The macros cover 0.862 mm2. Each reference strip of 16 columns is fetched
twice: its decimated copy goes into DEC during coarse(k), ahead of
coarse(k+1), and its full-resolution copy into WIN during refine(k), ahead
of refine(k+1). Fetching it once would put a strip and a frame-store round
trip in series before every coarse search. Fill then carries about 520
beats a macroblock, a fifth of what ``fs_clk`` can take. The chroma
reference is not stored: the refine interpolates it as it arrives and
writes it into PRED.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - source
     - loads
   * - ``core_clk``
     - 8.474 (118 MHz)
     - mid-east pin
     - every unit but the fs half of ``fs_interface``, all eight SRAMs
   * - ``fs_clk``
     - 9.259 (108 MHz)
     - mid-west pin
     - the fs half of ``fs_interface``

The two clocks are asynchronous. Every crossing is a Gray pointer or a
synchronized flag through ``sync_2ff``, or FIFO data qualified by such a
pointer. Each crossing is bounded by ``set_max_delay -ignore_clock_latency``
of 8.0 ns, below the faster period, with ``set_false_path -hold``. A bound
of one destination period would let the fs side sample a pointer
mid-step, since core pointers step every 8.474 ns.

Each domain has its own active-low reset, asserted asynchronously and
released through ``reset_sync``. The interface document gives what each
reset alone does.

There are two modes. In ``func`` the clocks run as above. In ``shift``
both clocks run at 25 MHz (40 ns) from the tester, in phase and timed
together, with ``scan_en`` and ``test_mode`` high. Full scan has 8 chains
balanced to one flop, stitched by placement, with a lockup latch
(sg13g2_dllrq_1) where a chain changes clock. No chain ends on a
synchronizer's first stage.

Timing targets are setup at slow_1p08V_125C with maximum RC and 5% OCV,
and hold at slow and at fast_1p32V_m40C with minimum RC. Setup
uncertainty is 250 ps on ``core_clk`` and 280 ps on ``fs_clk``, hold
uncertainty 50 ps. East ports carry 3.4 ns of outside delay each way on
``core_clk``, west ports 5.1 ns on ``fs_clk``.

Clock gating and idle power
---------------------------

Each unit has a gate in the RTL that closes it between macroblocks. The
sequencer opens it a cycle ahead of the unit's start, and it closes only
once the unit's pending work is done (a held valid, a non-empty buffer).
The valid, ready and data registers of the six ports are never behind a
gate that can close on a pending handshake. Every gate's test enable is
``scan_en``. The targets are at least 90% of flops behind gates and idle
standard-cell power (clocks running, no macroblock) at most 15% of full
load.

The gates inside the coarse array take ``core_clk`` ahead of the unit
gate, with the unit's enable folded into their own, so no register sits
behind two gates in series. The deepest branch of the tree is then one
gate and its local tree, which keeps the insertion delay within 2.7 ns
over a die 2.4 mm wide.

The tree is built in three steps (``flow/clock_gates.tcl``,
``flow/cts.tcl``):

- Before placement repair, each gate is cloned once for every compact
  group of its loads, at most 128 loads and 400 um across, and each clone
  sits at the centre of its group. A gate of the RTL such as the refine's,
  with 1,900 registers over most of the die, becomes 28 local gates.
- The tree builder then balances the gated and ungated branches with
  leaf clusters of 8, the kit's fanout limit, and repeaters every 300 um.
- After it, the root buffer of each gated tree moves beside its gate, the
  root of each clock moves beside its pin, and any clock buffer with more
  than 8 loads is split. Registers and gates more than 150 um from their
  leaf buffer are split into groups of at most 8 loads within 100 um, and
  each group gets a copy of the leaf buffer amid it, fed from the leaf's
  input. The tree builder leaves some leaves of the small gated trees 300
  to 600 um long, and their far registers then see more than 150 ps of
  clock slew at the typical corner. A copy keeps the depth of the branch,
  where a buffer in series after the leaf made a far register the latest
  sink of core_clk (run 11). SRAM clock pins stay on their leaf. A feed
  that then has more than 8 loads shares them with copies of its own
  driver, placed beside it, so the depth of every branch still holds.

Cloning puts more of the tree ahead of the gates, so more of it toggles
while the block is idle. The idle-power figure is taken on the final
layout with the clones in place.

Timing budgets
--------------

- SRAM access at the slow corner is 6.4 to 6.9 ns for the 512-word macros
  and 5.1 to 5.6 ns for the 256-word ones. Read data goes straight into a
  flip-flop at the pins, which leaves about 0.9 ns after derates.
- SRAM clock pins stay in the balanced ``core_clk`` tree and count in the
  skew figure (at most 0.6 ns, insertion at most 2.7 ns). Their input
  hold at the slow corner is about 1.05 ns on DIN and 0.85 ns on the
  address, so each live input needs 0.5 to 0.75 ns of delay cells, about
  900 cells in all.
- Multipliers take two stages. A coarse PE registers its absolute
  difference before its 14-bit accumulator.
- The decimated current pixel is registered at DEC and again in one
  register per group of eight PEs. The copies are kept apart in synthesis.

Floorplan
---------

The die is 3:2, wide east-west. The core is sized so that the standard-cell
area after synthesis with scan flops, plus the macro area, is 53% of it.
The plan expected 0.60 to 0.75 mm2 of cells, which with 0.862 mm2 of
macros gives a core 2,030 to 2,140 um wide. The RTL came to 1.049 mm2 of
cells with scan flops (runs 01 and 03), so the floorplan script sizes the
core at 2,333.76 x 1,546.02 um inside a die of 2,364.48 x 1,576.26 um
(3.727 mm2), with a margin of 32 sites and 4 rows on each side. Both macro
rows keep their 40 um channels at this width.

Data flows west to east, and the reconstruction returns west. The macros
keep to the edges, because over a macro only Metal5 runs, east-west.

- North row, flush, R0 with pins facing south: WIN0 and WIN1, 1,569 um.
  The refine sits under their pin rows.
- South row, flush, MX with pins facing north: CUR, PRED and TRB,
  1,809 um. The IDCT and reconstruction sit over TRB and PRED. Scan pins
  escape through the gaps.
- DEC at mid-height in the west, set back from the edge by a continuous
  band for ``fs_interface`` and the west ports, pins facing the coarse
  array. ``fs_clk`` enters mid-west in that band.
- TRA and WQM stacked at mid-height against the east edge with a channel
  of at least 40 um, pin rows facing the DCT and quantizer. The east ports
  sit above and below them.
- The quantizer and IDCT multipliers get the macro-free east centre.
  Channels are at least 40 um and macros are never rotated.
- Signals use Metal1 to Metal5. The grid uses Metal1 rails, TopMetal1
  straps over the core and Metal5 straps over each SRAM across its Metal4
  supply pins. TopMetal2 stays with the chip.

Unit specifications
-------------------

.. include:: plan/rules.rst
.. include:: plan/coarse.rst
.. include:: plan/refine.rst
.. include:: plan/transform.rst
.. include:: plan/fill.rst
.. include:: plan/control.rst
