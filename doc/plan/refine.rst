Refine
------

``refine`` takes the coarse vector of each reference, searches the nine
integer positions around it and then the eight half-pel positions around
the integer winner, chooses the prediction mode and writes the luma and
chroma prediction of the macroblock into its PRED slot. It follows the
search rules of this specification exactly, including the validity rule and
the tie rules. The transform stage forms the residual later from CUR and
PRED.

The datapath has eight lanes. It holds one 8-pixel segment of a current row
in registers and evaluates every position of a step on that segment before
it moves on, with one SAD accumulator per position. The reference pixels
come from WIN0 or WIN1, one 64-bit word a cycle, through an aligner into a
ring of four rows. One ring and one interpolator serve both references, so
a step works on one reference at a time. The forward prediction is parked in
PRED, and the interpolated candidate reads it back from there.

Ports
~~~~~

``refine`` runs on its gated clock ``clk`` with the core reset ``rst_n``.
Parameters are sampled on ``start`` and results change only after a
``start``, so they are held from ``done`` until the next macroblock.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``start``, ``done``
     - in, out
     - 1
     - one-cycle pulses
   * - ``busy``
     - out
     - 1
     - high from the cycle after ``start`` until ``done`` rises
   * - ``mb_x``, ``mb_y``, ``width_mb``, ``height_mb``
     - in
     - 6
     - macroblock and picture size in macroblocks
   * - ``num_refs``
     - in
     - 2
     - 1 for P, 2 for B; 0 finishes at once with ``mb_type`` 0
   * - ``cur_slot``, ``pred_slot``
     - in
     - 2, 1
     - CUR slot read, PRED slot written
   * - ``coarse_vx[r]``, ``coarse_vy[r]``
     - in
     - 2 x 7, 2 x 5
     - coarse vector of reference r, full-pel, valid by the search rule
   * - ``mb_type``
     - out
     - 2
     - 1 forward, 2 backward, 3 interpolated
   * - ``vector_f_x``, ``vector_f_y``, ``vector_b_x``, ``vector_b_y``
     - out
     - 8
     - final half-pel vectors; the backward vector is 0 in P pictures
   * - ``win0_request``, ``win0_address``, ``win0_grant``, ``win0_read_data``
     - out, out, in, in
     - 1, 9, 1, 64
     - WIN0 read; ``win1_*`` alike for WIN1
   * - ``cur_b_enable``, ``cur_b_address``, ``cur_b_read_data``
     - out, out, in
     - 1, 9, 32
     - CUR port B
   * - ``pred_a_enable``, ``pred_a_write``, ``pred_a_address``,
       ``pred_a_write_data``, ``pred_a_read_data``
     - out, out, out, out, in
     - 1, 1, 8, 32, 32
     - PRED port A
   * - ``chroma_req_valid``, ``chroma_req_ready``, ``chroma_req_data``
     - out, in, out
     - 1, 1, 32
     - chroma fetch requests to ``window_fill``
   * - ``chroma_valid``, ``chroma_ready``, ``chroma_data``
     - in, out, in
     - 1, 1, 64
     - chroma fill beats from ``window_fill``

Passes
~~~~~~

The work of a macroblock is a sequence of passes. Each pass runs the
block in two halves (columns 0 to 7, then 8 to 15). Within a half it runs
the 16 rows, and within a row it runs the positions of the pass.

.. list-table::
   :header-rows: 1

   * - pass
     - reference
     - issues per row and half
     - CUR
     - PRED port A
     - result
   * - integer
     - r
     - 9 positions, dy outer, dx inner
     - read
     -
     - integer winner and its SAD
   * - half
     - r
     - 8 neighbours, oy outer, ox inner
     - read
     -
     - final vector and SAD of reference r
   * - predict
     - r
     - 2 words
     -
     - writes the luma prediction
     - PRED luma of reference r
   * - interpolate
     - 1
     - 2 words
     - read
     - reads the forward word
     - SAD of the interpolated candidate
   * - average
     - 1
     - 2 words, every other cycle
     -
     - reads the forward word, writes the average
     - interpolated luma prediction

A P macroblock runs integer 0, half 0 and predict 0. A B macroblock runs
integer 0, half 0, predict 0, integer 1, half 1 and interpolate. It then
decides the mode. For forward it stops there, for backward it runs predict 1,
and for interpolated it runs average. The forward prediction written by
predict 0 is overwritten in the last two cases.

For a pass on reference r around the full-pel center (cx, cy) (the coarse
vector for the integer pass, the integer winner otherwise), half s reads the
18 reference rows Y + cy - 1 to Y + cy + 16, each 10 pixels wide from
column X + cx - 1 + 8s. A position then selects its taps from three
consecutive ring rows and a column offset of 0, 1 or 2. The integer
position (dx, dy) takes row dy + 1 and column dx + 1. The half-pel
neighbour (ox, oy) takes row and column 0 for -1 and 1 for 0 and +1, with
the half-pel flag set for every non-zero offset. The predict, interpolate
and average passes use the half-pel winner of their reference in the same
way.

Every position of a step is issued, valid or not, and the validity rule
is applied when the winner is chosen. Invalid positions may read window
rows and columns outside the window (ring rows -1 and 40, which wrap within
the 9-bit address). That data only reaches their own accumulators, which
the winner scan skips.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - registered
   * - 0
     - one-hot ring slot and column selects and half-pel flags of the issued
       position
   * - 1
     - two rows of 9 taps
   * - 2
     - eight predicted pixels
   * - 3
     - eight absolute differences (choice of prediction and current row
       segment in front of it)
   * - 4
     - two sums of four, and the one-hot position select
   * - 5
     - segment SAD, added into the accumulator of its position

The stage 0 selects are held in three copies, one for each group of three
taps, and stage 1 holds one copy of the half-pel flags per lane. This keeps
the fanout of each select low after placement. Every position has its own
accumulator adder, so no position multiplexer sits in front of the sum. The
pass start pulse is registered from the cycle before, and the row fetch and
the accumulators have their own copies of it.

After a search pass the scan takes one position a cycle. The integer scan
runs positions 0 to 8 and keeps the first smallest valid SAD. The half-pel
scan starts from the integer winner and its SAD, then runs the eight
neighbours and replaces the best only with a strictly smaller valid SAD. The
mode decision compares the two final SADs with the interpolated one, with
ties to forward, then backward.

Window reads
~~~~~~~~~~~~

One window is read at a time, so ``win0_request`` and ``win1_request`` are
never high together and both address outputs carry the same value. A row
of 10 pixels at offset o = (X + cx - 1) mod 8 takes two words, or three when
o is 7. The word address is ``wrow x 12 + wcol`` with
``wrow = cy + 11 + row`` and ``wcol`` starting at ``((X + cx - 1) >> 3) mod
12``, one more in the second half, and wrapping at 12.

A request and its address stay unchanged until the cycle in which
``winN_grant`` is high. A granted read returns its word on
``winN_read_data`` in the next cycle, where it goes straight into a
register. So a write by ``window_fill`` only delays the read by a cycle,
and refine's results do not depend on when the writes come.

The ring holds four rows. Row n of a pass can be fetched once the issue has
left row n - 4. A pass streams 36 rows (18 per half) and reads 72 to 108
words. In the integer and half passes the issue needs 16 to 18 cycles a row
and the fetch keeps up. In the other passes the fetch sets the pace, at
about four cycles a row.

CUR and PRED
~~~~~~~~~~~~

Refine reads the luma of CUR slot ``cur_slot`` on port B, two words a row
and half, so a pass reads 64 words. A P macroblock reads CUR 128 times and a
B macroblock 320 times. The current row is held in a ring of two 8-pixel
rows. The row after the next is fetched only when the issue has left a row.

PRED slot ``pred_slot`` has the layout of a CUR slot. Luma word
``4r + 2s + h`` holds pixels 8s + 4h to 8s + 4h + 3 of row r. Cb row r is at
``64 + 2r + w`` and Cr at ``96 + 2r + w``. Refine uses port A only. The
interpolate and average passes read the forward word at issue and receive it
in stage 2. The average pass issues on alternate cycles, so its reads
(even cycles) and writes (odd cycles) never meet.

The luma passes that use PRED and the chroma writer share port A through a
claim. The sequencer sets the claim, waits until the chroma writer has
finished its current row, and runs the pass. The claim is dropped when the
pass has drained. The chroma writer starts a row only while no claim is
set.

Chroma
~~~~~~

Chroma reference pixels are not stored. For each reference that the
search uses, refine sends two requests (Cb, then Cr) as soon as that
reference's final vector is known. Forward comes first, then backward, so a
B macroblock always sends four requests, whatever mode it picks. The
chroma vector is chx = hx / 2 truncated toward zero and chy = hy. The
prediction starts at x0 = Xc + (chx >> 1) and y0 = Y + (chy >> 1).

.. list-table::
   :header-rows: 1

   * - request field
     - value
   * - picture
     - 1 forward, 2 backward
   * - plane
     - 1 Cb, 2 Cr
   * - x
     - 8 x floor(x0 / 8)
   * - y
     - y0
   * - width - 1
     - 0 when x0 mod 8 = 0 and chx is even, 1 otherwise
   * - height - 1
     - 15, or 16 when chy is odd

The rectangle covers exactly the taps of the 8x16 prediction. The validity
of the luma vector keeps it inside the picture, so it needs no clipping.

The beats of a row are aligned into 9 taps as they arrive. When the row is
complete, refine forms the two PRED words of the output row from that row
and the previous one, one word a cycle. Forward chroma is written directly.
The aligner offset is a registered copy of the job's offset, so
``chroma_ready`` stays low for one cycle after the forward jobs end.
Backward chroma waits, with ``chroma_ready`` low, until the mode is known.
In forward mode it is accepted and dropped. In backward mode it is written
over the forward chroma. In interpolated mode each output row is read and
averaged: read word 0, read word 1, wait, write word 0, write word 1. That
takes 5 port cycles a row.

``done`` comes when the last PRED write has been issued, every chroma beat
has been taken and no request is pending. ``busy`` covers the same span.

Cycle budget
~~~~~~~~~~~~

The unit bench measures from ``start`` to ``done``. Its frame store answers
each chroma request 219 ``core_clk`` cycles after acceptance (200 ``fs_clk``
cycles) and sends one beat a cycle. Refine never sees a refused window
read.

.. list-table::
   :header-rows: 1

   * - pass (B macroblock, interpolated)
     - cycles
   * - integer 0, including scan
     - 330
   * - half 0, including scan
     - 297
   * - set-up
     - 2
   * - predict 0
     - 166
   * - integer 1
     - 330
   * - half 1
     - 292
   * - interpolate and decision
     - 148
   * - average
     - 179
   * - backward chroma after the luma
     - 227
   * - total
     - 1,971

.. list-table::
   :header-rows: 1

   * - case set
     - worst cycles
     - budget
   * - P macroblocks
     - 1,019
     - 2,400
   * - B macroblocks
     - 1,971
     - 2,400

Backward chroma is requested when half 1 ends, about 1,420 cycles in. Its
beats then wait for the PRED port behind interpolate and average. Beyond
about 500 cycles, each extra cycle of answer time delays ``done`` by one
cycle (2,152 cycles at 500, 2,352 at 700). The budget holds for answers
up to about 740 ``core_clk`` cycles.

Verification
~~~~~~~~~~~~

``tests/unit/refine/run.sh`` builds the unit bench with Verilator and runs
37 committed cases from ``tests/cases/refine``. It fails on any mismatch,
and it also checks that a corrupted expectation is caught. The cases are
written by ``make_cases.py`` from a Python reference of the search rules,
which is independent of the picture model. They cover P and B macroblocks
in all three modes, picture corners and edges, one-macroblock pictures,
45 x 36 pictures with ring wrap, coarse vectors at the corners of the
grid, flat content for every tie rule, and random pictures. Each case runs
twice, once with the timing above and once with 30% refused window reads,
stalled requests and beats, and short random answer times.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - committed cases, Verilator
     - 74 passed, 0 failed
   * - committed cases, Icarus (``--icarus``)
     - 74 passed, 0 failed
   * - 150 random cases (``--sweep 150``)
     - 300 passed, 0 failed

The bench checks ``mb_type``, both vectors, all 128 words of the PRED slot,
every chroma request word and their count, and that no beat is left over.
It also checks that CUR reads stay in the luma of ``cur_slot``, that PRED
accesses stay in ``pred_slot``, and the ``busy`` and ``done`` timing.

Not checked at unit level: the top-level pipeline with the real
``window_fill`` arbiter, and timing after placement. A yosys and ABC run with
the flow's settings on the slow library gives about 14,800 cells (1,920
flip-flops, 0.208 mm2 before scan and placement buffering). In the last
placement run with repair, the tightest refine path at the slow corner was
chroma word forming, with about 0 ns of slack. Both are estimates.
