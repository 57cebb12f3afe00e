Coarse search
-------------

``coarse_array`` finds, for each reference, the coarse position with the
smallest 8x8 decimated SAD under the rules of the normative section. It
holds ``PE_COUNT`` (P) ``coarse_pe`` instances in one systolic row, a row
buffer filled from both DEC ports, and one serial minimum select. P is 24 to
40 and the build uses 24. The unit runs on its gated clock from the top, and
its own clock gates close the array during a stop and every row buffer word
between writes.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - gated core clock, asynchronous reset
   * - ``free_clk``
     - in
     - 1
     - ``core_clk`` ahead of the unit gate, for the unit's own clock gates
   * - ``unit_enable``
     - in
     - 1
     - enable of the unit gate, folded into the unit's own gates
   * - ``scan_en``
     - in
     - 1
     - test enable of the unit's own clock gates
   * - ``start``
     - in
     - 1
     - one-cycle pulse, parameters stable until ``done``
   * - ``done``
     - out
     - 1
     - one-cycle pulse, vectors valid from this cycle
   * - ``busy``
     - out
     - 1
     - high from the cycle after ``start`` to the cycle before ``done``
   * - ``width_mb``, ``height_mb``, ``mb_x``, ``mb_y``
     - in
     - 6 each
     - picture size and macroblock position
   * - ``num_refs``
     - in
     - 2
     - 1 for P pictures, 2 for B pictures
   * - ``dec_cur_slot``
     - in
     - 1
     - DEC slot of the decimated current macroblock
   * - ``dec_a_enable``, ``dec_a_address``
     - out
     - 1, 9
     - read request on DEC port A, registered
   * - ``dec_a_grant``
     - in
     - 1
     - low when fill writes DEC port A in this cycle
   * - ``dec_a_read_data``
     - in
     - 32
     - port A data, one cycle after a granted read
   * - ``dec_b_enable``, ``dec_b_address``
     - out
     - 1, 9
     - read request on DEC port B, registered
   * - ``dec_b_read_data``
     - in
     - 32
     - port B data, one cycle after the read
   * - ``coarse_vx``, ``coarse_vy``
     - out
     - 2 x 7, 2 x 5
     - winner of reference 0 and 1 in full pixels, even, held until the
       next ``start``

Pass structure
~~~~~~~~~~~~~~

We number the coarse positions of a search as one sequence of rows of 32.
Row ``r`` is reference ``r >= 13``, vertical index ``r mod 13`` (vy = 2
(r mod 13) - 12), and column ``c`` is vx = 2c - 32. A P picture has 13 rows
and a B picture 26, because the rows of reference 1 follow those of
reference 0 directly.

A pass gives each PE one position for 64 cycles. It takes the next P
positions but ends at its second row boundary, so a pass starting at
column ``c0`` of row ``r`` covers n1 = min(P, 32 - c0) positions of row r
and n2 of row r + 1, and the chain splits at most once. PEs past the end
idle for the pass. The last pass of the sequence is cut at its end.

The 64 cycles are eight block rows ``i`` of eight steps ``j``. In step
(i, j) every PE sees the decimated current pixel (i, j) and its own chain
register. The reference chain is the P PE registers followed by seven tail
registers. At the start of a block row it is loaded in parallel from the
row buffer, and then shifts one place towards PE 0 a cycle, so PE k sees
chain position k + j. For block row i of a pass the chain holds:

- positions 0 to n1 - 1: decimated row 8 ``mb_y`` - 6 + (r mod 13) + i of
  the pass's first reference row, columns 8 ``mb_x`` - 16 + c0 onwards
- positions n1 to n1 + n2 + 6: the same block row of row r + 1 from its
  column 0, in a split pass
- otherwise positions n1 to n1 + 6 continue the first row

In a split pass PE n1 - 1 takes its shifts from a separate seven-register
split tail instead of PE n1. The split tail holds window columns 32 to 38
of the first row, which are the columns the first part needs beyond its
last position. Only the PEs that the pass sequence of the chosen P can make
the end of a first part get this input, and only array sizes whose passes
start off a word boundary get the byte alignment of the load. At P = 32
every pass is one whole row, so neither exists.

The broadcast current pixel is taken from the row buffer into a seven-byte
shift register and then into one register per group of eight PEs. The group
registers carry a keep attribute so that synthesis leaves one copy per
group.

Processing element
~~~~~~~~~~~~~~~~~~

A PE registers the absolute difference of the current and reference pixel
and adds it into a 14-bit accumulator in the next cycle. The difference is
formed as cur + ~ref. It is registered as the sum or its inverse with the
carry, and the accumulator adds the carry in, so the PE has no incrementer.
In the first cycle of the next pass (the boundary cycle) the accumulator
still adds the last difference. That sum, the SAD, goes into the PE's drain
register and the accumulator restarts from zero.

The drain registers shift towards PE 0 one place a cycle. The minimum select
reads PE 0 in the P cycles after the boundary, while the next pass runs,
and walks the reference, row and column of each position alongside. A
position replaces the best only when it is valid and its SAD is strictly
smaller, so ties go to the first in raster order. The best is restarted
when the walk enters reference 1. Invalid positions are skipped at the
select and never win. Their validity needs only the picture, because every
coarse position lies inside the window:

.. list-table::
   :header-rows: 1

   * - bound
     - column c
     - row index r mod 13
   * - lower
     - 16 if ``mb_x`` = 0, 8 if ``mb_x`` = 1, else 0
     - 6 if ``mb_y`` = 0, else 0
   * - upper
     - 16 if ``mb_x`` is the last column, 24 if the last but one, else 31
     - 6 if ``mb_y`` is the last row, else 12

Position (0, 0) is always valid, so each searched reference has a winner.

Row buffer and DEC reads
~~~~~~~~~~~~~~~~~~~~~~~~

The row buffer holds the data of one block row (a load) between its reads
and the parallel load of the chain. A load reads:

- two words of the decimated current macroblock, row i of slot
  ``dec_cur_slot``
- in a split pass, words 8 and 9 of the first row (window columns 32 to 39)
  for the split tail
- the stream words, which are the window words from column c0 through the
  last column the pass needs, in a split pass only to column 31 and then
  the words of row r + 1 from column 0

Window word w (columns 4w to 4w + 3 of the 39-column decimated window) of
reference ``ref``, decimated window row ``d`` is DEC word ref x 240 + d x
12 + ((2 ``mb_x`` + 8 + w) mod 12), where d = (r mod 13) + i.

Port B reads the current words and the split tail first and then stream
words from the front. Port A reads stream words from the back. The two meet
in the middle, so a load of w words takes about w / 2 cycles. Read data
goes from each port straight into a data register, and from there into the
row buffer word given by the read's tag. Stream words are stored as read,
and the chain load selects the byte offset of c0.

The first read for block row R is issued once every read for R - 1 has
been granted and the array has reached step 5 of block row R - 2. Its word
then lands no earlier than the parallel load that empties the buffer for
it. A
load is complete two cycles after its last read, and one cycle is left idle
between loads. A load of up to 14 words therefore fits into its eight
cycles. A longer load, or a late one, stops the array at step 7 of the
current block row until the load is complete. The stop closes the array's
clock gate, which freezes the PEs, tails, broadcast and minimum select
together.

Port A conflict with fill
~~~~~~~~~~~~~~~~~~~~~~~~~

Fill writes DEC port A with priority. In a cycle with ``dec_a_grant`` low
the port A read is refused. The request stays on the port and is repeated
until it is granted. When port B has read everything else of a load, port B
takes over the refused word and port A drops it. A refused cycle therefore
costs the search at most one cycle. Fill writes at most 96 DEC words while
one search runs (two strips of 40 words and one decimated current
macroblock), so refusals add at most 96 cycles. Port B is read by the
coarse search only and is never refused.

Cycle budget
~~~~~~~~~~~~

A search is counted from the edge that samples ``start`` to the edge that
samples ``done`` high. It takes 64 cycles a pass, plus the stops of loads
over 14 words, plus about 17 cycles of start-up and the drain of the last
pass. The table gives the passes and the largest load of a B search, the
stops, and this estimate. At P = 24, 32, 35 and 40 the unit test measured
2,273, 1,714, 1,768 and 1,555 cycles for a B search and 1,177, 882, 907
and 819 for a P search without refusals.

.. list-table::
   :header-rows: 1

   * - P
     - passes (B)
     - largest load (words)
     - stop cycles (B)
     - B search, estimate (cycles)
     - P search, estimate (cycles)
   * - 24
     - 35
     - 12
     - 0
     - 2,273
     - 1,177
   * - 25
     - 34
     - 13
     - 0
     - 2,200
     - 1,121
   * - 26
     - 32
     - 13
     - 0
     - 2,091
     - 1,067
   * - 27
     - 31
     - 14
     - 0
     - 2,023
     - 1,052
   * - 28
     - 30
     - 13
     - 0
     - 1,957
     - 1,001
   * - 29
     - 29
     - 14
     - 0
     - 1,893
     - 987
   * - 30
     - 28
     - 14
     - 0
     - 1,831
     - 939
   * - 31
     - 27
     - 15
     - 56
     - 1,827
     - 950
   * - 32
     - 26
     - 12
     - 0
     - 1,713
     - 881
   * - 33
     - 26
     - 15
     - 144
     - 1,832
     - 941
   * - 34
     - 25
     - 15
     - 192
     - 1,825
     - 953
   * - 35
     - 24
     - 16
     - 184
     - 1,766
     - 905
   * - 36
     - 24
     - 15
     - 184
     - 1,741
     - 893
   * - 37
     - 23
     - 16
     - 176
     - 1,692
     - 885
   * - 38
     - 23
     - 16
     - 176
     - 1,673
     - 875
   * - 39
     - 22
     - 17
     - 200
     - 1,650
     - 849
   * - 40
     - 21
     - 16
     - 160
     - 1,553
     - 817

The worst case is P = 24, with 35 passes and no stops. With the 96 refused
cycles it comes to 2,369 cycles, within the coarse budget of 2,500.

Timing
~~~~~~

- DEC read data goes straight into the port data registers.
- From the row buffer the current pixel goes through the shift register
  into the group register, which drives eight PEs.
- A PE has one stage for the difference and one for the accumulator and
  drain.
- The minimum select compares the registered drain output of PE 0 with the
  registered best SAD, and its validity test uses registered bounds.
- The address of every read is computed from registered pointers into the
  request register. The successor of each pass is computed over five
  pipelined cycles, which a pass of eight loads leaves ample time for.

Unit test
~~~~~~~~~

``tests/unit/coarse/run.sh`` builds the unit with Icarus at P = 24, 32, 35
and 40 and runs the 43 cases of ``tests/cases/coarse``, which
``tests/unit/coarse/make_cases.py`` generates from a Python reference of the
coarse rule. The cases cover every picture edge and corner, pictures of one
and two macroblocks, winners on the four corners of the grid, ties (flat,
three-level and duplicated content) and the largest SAD. The DEC model
returns noise outside granted reads and refuses port A at random at 0 to
95% of cycles. The bench checks the vectors, the single ``done`` pulse, the
held outputs, that no P search reads reference 1, that each refused cycle
costs at most one cycle, and that the refusal-free B search plus 96 cycles
fits in 2,500. One run resets the unit in mid-search and then searches
again.

.. list-table::
   :header-rows: 1

   * - P
     - B search (cycles)
     - P search (cycles)
     - cells (Yosys, typical library)
     - result
   * - 24
     - 2,273
     - 1,177
     - 7,072
     - pass
   * - 32
     - 1,714
     - 882
     - 8,529
     - pass
   * - 35
     - 1,768
     - 907
     - 10,793
     - pass
   * - 40
     - 1,555
     - 819
     - 10,404
     - pass

The cell counts come from ``synth``, ``dfflibmap`` and ``abc`` on the
typical library, without scan or buffering. At P = 35 the alignment and
the many possible split points cost more than the five extra PEs of
P = 40.
