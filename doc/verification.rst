Verification of me_transform
============================

The top-level testbench (``tb/me_transform_tb.sv``) drives ``me_transform``
through its ports only and checks every output word and every
reconstruction beat against vectors from the reference model. It was written
from the interface document (Interface of me_transform) and the
specification, not from the RTL.

Reference model and vectors
---------------------------

``model/me_transform.py`` is the picture-level model. It decimates, runs the
coarse search and the two refine steps with the validity and tie rules of the
specification, picks the mode, forms the luma and chroma prediction and the
residual, and calls ``model/transform.py`` for the DCT, quantizer, inverse
quantizer, IDCT and reconstruction. It then packs the output words and the
reconstruction beats as the interface document gives them.

``model/gen_cases.py`` builds the pictures and command streams of each run and
writes them, with the model's expectations, to ``tests/cases/<run>/``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``params.hex``
     - picture size, frame-store latency and stall rates, reset kind, and per
       picture its type, size, offsets into the expected streams and
       command index
   * - ``commands.hex``
     - the words sent on ``cmd_data``
   * - ``frames.hex``
     - the current picture and both reference pictures, Y, Cb and Cr, 8
       pixels a word
   * - ``coef.hex``
     - every expected word on ``coef_data``, with ``coef_last`` in bit 32
   * - ``recon.hex``
     - every expected beat on ``recon_data``

The files are generated and are not edited by hand. After a change to the
model or a case we regenerate all of them from the project root with
``python3 -m model.gen_cases``.

The pictures are smooth random textures with detail. The current macroblocks
are cut from one or both references at a chosen half-pel vector, with a
little noise, so the searches have a clear but not trivial minimum. Every
run with pictures begins by loading all four matrices, since their contents
are undefined after power-up. The defaults are the MPEG-2 intra matrix and a
flat 16.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``me_transform_tb``
     - clocks, resets, port rules, watchdog, figures, verdict
   * - ``tb_command_driver``
     - sends ``commands.hex``, with random gaps where the run asks for them
   * - ``tb_frame_store``
     - takes requests, answers them from ``frames.hex``, fill stalls, reset
       trigger
   * - ``tb_coef_sink``
     - VLC model with ``coef_ready`` back-pressure, checks every word
   * - ``tb_recon_sink``
     - takes reconstruction beats with ``recon_ready`` stalls, checks every
       beat

``core_clk`` runs at the period given by ``+period_ns`` (8.474 ns by
default) and ``fs_clk`` at 9.259 ns, started 3.7 ns late so that the phases
are unrelated. Both resets are asserted at time zero. ``fs_rst_n`` is
released after ten ``fs_clk`` cycles, ``core_rst_n`` eight core cycles
later, both off any clock edge. The first command word is offered from the
moment ``core_rst_n`` rises, so the block sees it in the first cycle after
release.

The frame store decodes each request word and answers it from its planes,
so it never needs the expected request list. It offers the first beat of a
request a fixed latency after taking it, counted in ``fs_clk`` cycles, then
one beat a cycle unless the run adds stalls. Requests are answered in
order. The latency of each run is in the table below. The workload and
low-delay runs use 200 cycles, the frame-store answer time under which the
interface document states the throughput.

Checks
------

- Every word on ``coef_data`` and its ``coef_last`` equals the next expected
  word. A mismatch is printed with the picture, the macroblock and the word
  index.
- Every beat on ``recon_data`` equals the next expected beat. The
  reconstruction sink places beats as a frame store does, by their count
  since the last ``recon_first``, and never restarts at a picture boundary
  that the bench knows from its own stimulus. ``recon_first`` must be high
  on the first beat of each picture and on no other.
- A packet on ``coef_data`` is closed by its last word or, after an fs
  reset, by exactly one abort word (``c0000000`` with ``coef_last``). An
  abort word with no fs reset or no open packet fails, and so does a header
  while a packet is open.
- After any reset the first request is the luma of macroblock 0. After a
  core reset, no new request may be offered while beats of earlier
  requests are still owed.
- No word or beat arrives after the expected streams end, during a tail of
  idle cycles at the end of every run.
- Once ``coef_valid``, ``req_valid`` or ``recon_valid`` is high, it stays
  high with its data unchanged until the transfer.
- No transfer on ``cmd`` or ``coef`` while ``core_rst_n`` is low, and none
  on ``req``, ``fill`` or ``recon`` while ``fs_rst_n`` is low.
- While ``core_rst_n`` is low, at most one request (the word held in
  ``req_data``) is sent, and no reconstruction beat after the first three
  ``fs_clk`` cycles, which the reset may take to cross. Fill beats may be
  taken, because the fs side drops the owed ones.
- Every request lies inside the picture, with ``x`` a multiple of 8 and
  valid picture and plane fields. The larger of the current and the
  previous picture is allowed, since requests of the previous one may still
  be in flight when the next PICTURE packet is taken.
- At the end no fill beat is still owed, so the block took every beat it
  asked for.
- A watchdog ends the run with the progress of each stream if it takes
  longer than about 8,000 ``core_clk`` cycles a macroblock (three times that
  under back-pressure).

A run passes when its last line is ``BENCH PASS``. Each failed check prints
a line starting with ``BENCH FAIL``, and the run stops after five of them.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - pictures (macroblocks)
     - what it checks
     - latency, stalls
     - review
   * - ``workload``
     - B 6x2
     - sustained B-picture traffic with both references and all three
       modes; prints ``FIGURE mb_cycles``
     - 200, none
     - R4, R5, R6
   * - ``lowdelay``
     - P 4x2
     - P-picture traffic from a live source, which offers the MACROBLOCK
       packets of row r only 11,652 cycles x (r + 1) after the PICTURE
       packet, one row time at 25 frames/s (``+row_cycles=11652``);
       prints ``FIGURE mb_latency``
     - 200, none
     - 
   * - ``intra``
     - I 3x2
     - intra coding, ``intra_dc_precision`` 2, quantiser_scale_code 1 to
       31; the MACROBLOCK packet of macroblock m offered only once the last
       word of macroblock m - 2 has been taken (``+mb_lag=2``)
     - 40, none
     - 
   * - ``matrix``
     - I 2x2, P 2x2
     - non-default matrices with weights from 1 to 255, reload between
       pictures while the first is in flight, level saturation, packets with
       unknown opcodes; each MACROBLOCK packet offered only once the last
       word of the macroblock before has been taken (``+mb_lag=1``), as a
       rate control does
     - 40, none
     - 
   * - ``qscale``
     - P 3x2, I 3x1, B 2x1
     - a new quantiser_scale_code on every macroblock, both ``q_scale_type``
       values, ``intra_dc_precision`` 3, pictures of other sizes, command
       words with random gaps; an fs reset while the block is idle between
       pictures (``+idle_reset=fs``), with the next PICTURE packet offered
       two cycles after the fall (``+resume_delay=2``)
     - 40, none
     - R18
   * - ``edges``
     - B 4x3
     - coarse winners on all four corners of the grid in both references,
       vectors of +60 and -64 half-pels horizontally and +-24 vertically,
       best matches outside the picture so that the skip rule decides
     - 40, none
     - R3, R12
   * - ``backpressure``
     - P 3x2, I 2x1
     - ``coef_ready`` low in random stretches, and for 4,000 cycles from the
       header of the last macroblock of each picture and again with only its
       last word left, so the block goes idle with ``coef_valid`` high;
       every word exactly once
     - 24, 30% fill and request stalls, 40% recon stalls
     - R2, R5
   * - ``core_reset``
     - P 3x2 abandoned, P 3x2
     - ``core_rst_n`` for 20 cycles in mid-strip, after beat 20 of a
       macroblock, with a request and a beat held on their ports across
       it; the owed beats are dropped and the next picture is exact
     - 1,000, none
     - R1, R14, R15, R16
   * - ``fs_reset``
     - B 4x3 abandoned, P 4x3
     - ``fs_rst_n`` for 20 cycles after beat 21 of an 80-beat fetch, with a
       coefficient packet open; one abort word closes it, the frame store
       drops its requests and the next picture is exact without a matrix
       reload
     - 24, none
     - R1, R14, R17
   * - ``idle``
     - none
     - no output moves and no valid rises for 3,000 cycles after reset; the
       activity for idle power
     - 
     - R2
   * - ``stalls``
     - B 4x2
     - fill and request ports stalled half the time at a short latency, so
       fill writes arrive at changing times against the search reads;
       random ``coef_ready`` and command gaps
     - 8, 50% fill and request stalls
     - R5
   * - ``sizes``
     - I 1x1, B 1x1, P 1x3, B 5x1
     - pictures one macroblock wide or high, where the window is clipped on
       both sides; requests checked against the picture size; a core reset
       while the block is idle before the fourth picture
       (``+idle_reset=core``)
     - 40, none
     - R3, R15

Resets
------

In the two mid-traffic reset runs the frame store applies the reset once
the first 300 output words have been checked, after it has sent beat 21
of the next reference reply of at least 42 beats (80 in ``fs_reset``). In
``core_reset`` the frame store answers 1,000 cycles after each request,
well beyond the time the core takes to restart and ask for the next
picture, so old beats are still owed when the first new request is
ready. The reset then falls in the middle of
a strip while coefficient words and reconstruction beats are flowing. It is
held for 20 cycles of its own clock, over the 8 cycles of the slower clock
that the interface document asks for. The command driver drops the words of
the abandoned picture that were not taken, and offers the next packet as
the pin is released, so a transfer is attempted in the first cycle. In
``qscale`` it offers the next packet two ``core_clk`` cycles after the fall
instead, so the PICTURE packet is taken after the fall but before the core
side's flush, and must come out whole after the reset. After a
core reset the next packets reload the four matrices and start a new
picture. An fs reset keeps the matrices, so none are reloaded.

The abandoned picture may give a prefix of its expected words and beats,
and every one of them must match. No word of it may appear after a core
reset, and no beat of it after an fs reset or after a core reset has
crossed. The expected streams switch to the next picture when its PICTURE
packet is taken, and that picture must then come out whole and exact.

In the two idle reset runs the reset comes between pictures, once every
stream has drained and the unit clock gates are closed, with the FIFO
pointers away from zero. Nothing may be offered on any output after it
until the next PICTURE packet is taken, and the next picture must be
exact.

A reset pin that powers up high falls at time zero, so the sinks count a
fall only after the pin has once been released. The frame store offers
nothing before its reset, so a random power-up value of its outputs is
never taken as a transfer.

Figures
-------

``mb_cycles`` is the largest interval, in ``core_clk`` cycles, between the
header words of two successive macroblocks of the workload picture, taken
over the pairs in which the later macroblock is in column 1 to
``width - 3`` of its row. In those slots the fill, coarse, refine and
transform stages all work in one row, past the pipeline fill and ahead of
the row change. The mean is printed beside it.

``mb_latency`` is the largest time, in ``core_clk`` cycles, from the last
fill beat of a macroblock's current-picture data to its word with
``coef_last``, with ``coef_ready`` held high.

Full-size picture
-----------------

The runs above use pictures of at most 8 x 4 macroblocks.
``make full-picture`` runs two more cases outside CI, on the same bench
built with ``WIDTH_LIMIT`` 45 and ``HEIGHT_LIMIT`` 36.
``model/gen_cases.py`` makes them only when they are named, and writes them
to ``build/full_picture/cases``, which the bench reads with ``+cases``.
Their vectors are too large to commit. Every output word and reconstruction beat
is checked as in the other runs, and the frame store answers after 200
``fs_clk`` cycles without stalls, as in the workload run.

``picture_mb_cycles`` is the time from the ``core_clk`` cycle in which the
frame store takes the first request of the picture to the cycle in which
the VLC takes the last word of its last macroblock, divided by the number
of macroblocks. Pipeline fill, row changes and drain are all inside it. A
run fails if this figure is over 2,913, the cycles a macroblock that
720x576 at 25 frames/s leaves at 118 MHz, if a mid-row interval is over
2,800, or if a macroblock of a P picture takes longer than 11,200 cycles
from its last current-picture beat to its last word.

.. list-table::
   :header-rows: 1

   * - run
     - picture
     - figure
     - result
     - limit
   * - ``full_picture``
     - B 45x36, two references
     - ``picture_mb_cycles``
     - 2,320.9
     - 2,913 (2,800 design)
   * - ``full_lowdelay``
     - P 45x3, live source
     - ``mb_latency``
     - 4,289
     - 11,200

In the B picture the mid-row intervals stay at 2,287 at most, as in the
workload run. The three intervals around each row change average 2,782 and
reach 3,061, which adds 33 cycles to the average. ``full_lowdelay`` is a
live source at 25 frames/s, which offers the MACROBLOCK packets of each row
131,085 cycles (45 x 2,913) after those of the row before
(``+row_cycles``). Its worst latency falls on macroblock (7, 1), in the
second row. Both runs pass on the RTL of release 1.3 (run record Release
build of the sequencer mend). The run record Full picture at 720x576 gives
the run time.

Coverage
--------

Coverage is judged by the sign-off command over the twelve runs
(``signoff run signoff/me_transform.toml --only coverage``). On the RTL of
release 1.3 it reads 97.958% of lines (2,735 of 2,792) and 95.508% of
branches (1,127 of 1,180), against 90%. The command leaves out 49 points in
constant functions and in code that constants switch off. Most of the 53
missed branches are case items of the divisor table in ``quantizer`` and
of the nonlinear scale table in ``transform_scale``, for values that the
twelve runs do not use.

Mutants
-------

We run the mutant check with its default seed (``signoff run
signoff/me_transform.toml --only mutants``). The draw is taken from the RTL
text, so it stays the same while the RTL does. A mutant that is proved
equivalent is replaced by another draw.

.. list-table::
   :header-rows: 1

   * - draw
     - counted
     - caught
     - survived
     - proved equivalent
     - score
     - bar
   * - all modules
     - 30
     - 29
     - 1
     - 2
     - 97%
     - 85%
   * - control logic
     - 20
     - 19
     - 1
     - 0
     - 95%
     - 70%

The RTL changes for the slot launch and the fs flush changed the draw.
The prover runs out of time on its two survivors. We worked each of them
through against the specification, and none can change a port under any
input, so stronger vectors or checks cannot catch them. They stay as
weaknesses of the draw. The testbench is not changed for them, and it does
not look inside the design to find them.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port sees it
   * - 25
     - ``rtl/sram_sp_512x64.sv`` line 12, ``A_MEN`` of WIN1 stuck at 1
     - ``window_fill`` raises ``write`` only together with the enable, so
       the writes are unchanged and the extra cycles are reads. Refine takes
       a window word only in the cycle after its granted read, so the extra
       reads reach nothing that is used. The cost is power. The check sets
       such reads aside, but its analysis does not finish on this design.
   * - 100
     - ``rtl/quantizer.sv`` line 146, ``active`` stuck at 1 in
       ``coefficient_ready``
     - Ready then also rises before the first ``start`` and after a unit
       reset, until the next ``start``. The dct offers coefficients only
       after that same ``start``, and both units share the unit reset, so
       ``coefficient_valid`` is low in every cycle that differs. After the
       512th coefficient the count closes ready in both versions.

What is not checked
-------------------

- The order and shape of the fetch requests. The frame store answers any
  legal request, so a different strip schedule passes if the outputs are
  right.
- Internal outcomes, such as the coarse winner or the arbitration of memory
  ports. They are seen only through the vectors, modes and coefficients.
- ``PE_COUNT`` other than its default. The bench cannot override
  parameters, so the runs at other sizes are outside it.
- Scan, ``test_mode`` and four-state behaviour. Verilator is two-state.
- Pictures wider than 8 or taller than 4 macroblocks in CI. The full-size
  runs cover them outside CI, with one picture each. All pictures of a run
  share one set of frame-store planes, and a reconstructed picture is not
  fed back as a reference.
- Whether P pictures fetch from reference 1.
- MACROBLOCK pacing (``+mb_lag``) across a reset that abandons a picture.
  The command driver counts the abandoned macroblocks, which never leave,
  so such a run stops on the watchdog whatever the design does. The pacing
  is used only in runs without a reset in mid-picture.
- The exact cycle at which a reset takes effect inside the synchronizers.
  The port rules are checked while the reset pin is low.

A run that fails stays in the list and is entered in ``tb/pending`` with
its first mismatch until it passes.
