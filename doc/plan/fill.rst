Frame-store interface and window fill
-------------------------------------

``fs_interface`` is the only logic on ``fs_clk``. It holds the west port
registers, three Gray-pointer FIFOs into and out of the core domain, the
owed-beat counter and the reset flags of both domains. ``window_fill`` runs
on its gated core clock. It issues the fetch requests of a macroblock slot,
routes every fill beat to CUR, DEC, WIN or to the refine, decimates the
reference strips and the current macroblock, and arbitrates WIN, DEC port A
and CUR port A between its own writes and the readers.

FIFOs
~~~~~

Every FIFO is an ``async_fifo``: a register array written on the write
clock, binary and Gray pointers in each domain, and a registered read port.
A FIFO word is read straight from the array into the read register, whose
clock gate is enabled only when the synchronized write pointer shows a word.
Every array entry has its own clock gate, enabled by the write to it.

.. list-table::
   :header-rows: 1

   * - instance
     - words x bits
     - written on
     - read on
     - read register
   * - ``u_request_fifo``
     - 4 x 32
     - ``core_clk``
     - ``fs_clk``
     - ``req_valid``, ``req_data`` (port register)
   * - ``u_recon_fifo``
     - 8 x 65
     - ``core_clk``
     - ``fs_clk``
     - ``recon_valid``, ``recon_data``, ``recon_first`` (port register)
   * - ``u_fill_fifo``
     - 8 x 64
     - ``fs_clk``
     - ``core_clk``
     - ``core_fill_valid``, ``core_fill_data``

A reconstruction beat carries ``recon_first`` as bit 64, so the mark that
``reconstruct`` sets on the first beat of a picture reaches the port
register together with its pixels and holds with them until the transfer.

Eight words cover the round trip of a pointer through the synchronizers,
so a burst streams at full rate. Sixteen-word fill and reconstruction
FIFOs gave no better workload figure (``bench_mb_cycles`` 1994 against
1981 with eight) for about 1,000 more flops.

The read pointer crosses into the write domain through ``sync_2ff``. The
write pointer crosses through ``sync_2ff`` and one more register
(``write_gray_seen``). The third stage exists for resets. When one domain
resets, its pointers fall to zero in several bits at once. The other domain
must see the reset flag, which has two stages, no later than it sees that
jump, so that the flag closes the read first.

The fill beat enters through a port register (``fill_data_held``, loaded on
the accepting edge) and is written into ``u_fill_fifo`` on the next edge.
``fill_ready`` is a register. It is set only when the FIFO has room for the
beat in the port register and one more beat, counted from the FIFO fill
level seen on the fs side, so a beat is never accepted without room.

Crossings
~~~~~~~~~

Every crossing below is bounded in the SDC by ``set_max_delay 8.0
-ignore_clock_latency`` with ``set_false_path -hold``. The names are relative
to ``u_fs_interface``.

.. list-table::
   :header-rows: 1

   * - first stage (destination)
     - source
     - scheme
     - stages
   * - ``u_core_active_sync.stage1`` (fs)
     - ``rst_n``, the core reset from the top's ``reset_sync``
     - synchroniser
     - 2
   * - ``u_fs_active_sync.stage1`` (core)
     - ``fs_reset_n``, output of ``u_fs_reset_sync``
     - synchroniser
     - 2
   * - ``u_fs_reset_sync.stage1``, ``stage2`` (fs)
     - pin ``fs_rst_n``
     - reset
     - 2
   * - ``u_request_fifo.u_write_pointer_sync.stage1`` (fs)
     - ``u_request_fifo.write_gray``
     - synchroniser
     - 3, last ``write_gray_seen``
   * - ``u_request_fifo.u_read_pointer_sync.stage1`` (core)
     - ``u_request_fifo.read_gray``
     - synchroniser
     - 2
   * - ``u_recon_fifo.u_write_pointer_sync.stage1`` (fs)
     - ``u_recon_fifo.write_gray``
     - synchroniser
     - 3, last ``write_gray_seen``
   * - ``u_recon_fifo.u_read_pointer_sync.stage1`` (core)
     - ``u_recon_fifo.read_gray``
     - synchroniser
     - 2
   * - ``u_fill_fifo.u_write_pointer_sync.stage1`` (core)
     - ``u_fill_fifo.write_gray``
     - synchroniser
     - 3, last ``write_gray_seen``
   * - ``u_fill_fifo.u_read_pointer_sync.stage1`` (fs)
     - ``u_fill_fifo.read_gray``
     - synchroniser
     - 2
   * - ``u_request_fifo.read_data`` (fs)
     - ``u_request_fifo.g_entry[*].word``
     - qualified by the request write-pointer synchroniser
     -
   * - ``u_recon_fifo.read_data`` (fs)
     - ``u_recon_fifo.g_entry[*].word``
     - qualified by the recon write-pointer synchroniser
     -
   * - ``u_fill_fifo.read_data`` (core)
     - ``u_fill_fifo.g_entry[*].word``
     - qualified by the fill write-pointer synchroniser
     -

A word is written on the same edge as its pointer step, and the read
domain sees that step at least two of its own edges later, so the 8.0 ns
bound on the data paths leaves the word stable when it is read.

Owed beats
~~~~~~~~~~

The fs side keeps ``owed``, the number of fill beats still due for the
requests that the frame store has accepted. On each accepted request it adds
(words) x (rows) of that request one edge later, and on each accepted fill
beat it subtracts one. Only the fs reset clears it. ``fill_ready`` also
requires ``owed`` to cover the beat in the port register and one more, so
the counter never underflows and a beat that was not requested is never
taken.

The fs side enters drop mode whenever it sees the core in reset
(``core_active`` low). In drop mode:

- fill beats are accepted while beats are owed, counted, and not written
  into the FIFO,
- the request FIFO is not read, so no new request is added to the count,
- a request already in the ``req_data`` port register stays there until the
  frame store takes it, because a valid word must not be withdrawn.

Drop mode ends when the core is out of reset, ``owed`` is zero, the request
port register is empty and no request count is pending. Fill beats after
that belong to requests made after the reset.

Resets
~~~~~~

``fs_interface`` instantiates ``reset_sync`` for ``fs_rst_n``. The core
reset ``rst_n`` comes synchronized from the top. Each domain sees the
other's reset through a ``sync_2ff`` flag (``core_active`` on the fs side,
``fs_active`` on the core side). Each reset must be held low for at least
eight cycles of the slower clock with both clocks running, so that the
other domain sees it and clears its FIFO halves before it ends.

The core halves of the FIFO pointers, ``fs_active`` and ``core_flush`` are
clocked by the ungated ``core_clk``, so the core halves are held clear
after an fs reset while every unit clock gate is closed. After a core-only reset, a request
already in the ``req_data`` register completes and its beats are counted,
and no new request is offered until ``owed`` is back to zero.

Core-only reset:

#. ``rst_n`` falls. The core halves of the three FIFOs, ``window_fill``
   and the rest of the core are cleared asynchronously.
#. Two or three ``fs_clk`` edges later ``core_active`` falls. Until then
   the request and reconstruction FIFOs can still move a word into their
   port registers. The fs side then holds the write pointer of
   ``u_fill_fifo`` and the read pointers of ``u_request_fifo`` and
   ``u_recon_fifo`` at zero and enters drop mode. The words in the
   ``req_data`` and ``recon_data`` port registers (with ``recon_first``)
   stay until taken, because both FIFOs keep their read register on a
   clear. Words still in the FIFOs are lost, and since both pointers
   restart from zero, none of them is offered after the reset.
#. Owed beats are accepted and dropped, during the reset and after it.
#. ``rst_n`` rises. The core may write requests at once; they wait in
   ``u_request_fifo``.
#. ``core_active`` rises. When the owed beats are gone, drop mode ends and
   the waiting requests go out.

fs-only reset:

#. ``fs_reset_n`` falls. The fs halves of the FIFOs, the port registers,
   ``owed`` and drop mode are cleared. ``fill_ready``, ``req_valid`` and
   ``recon_valid`` are low. Drop mode is set by the reset and ends as soon
   as ``core_active`` is seen high, because nothing is owed.
#. Two or three ``core_clk`` edges later ``fs_active`` falls. The core side
   holds the write pointers of ``u_request_fifo`` and ``u_recon_fifo`` and
   the read pointer of ``u_fill_fifo`` at zero, drops the word in the
   ``core_fill_data`` register, and holds ``core_req_ready`` and
   ``core_recon_ready`` low.
#. One edge later ``core_flush`` pulses for one cycle. ``window_fill``
   abandons its slot, and ``mb_sequencer`` abandons the picture if its
   first slot has started. The beats of the abandoned picture still in
   ``reconstruct`` are lost with the unit reset, and the next picture's
   first beat carries ``recon_first``. While ``fs_active`` is low,
   ``mb_sequencer`` starts no slot.
#. After ``fs_reset_n`` rises, ``fs_active`` rises again and the FIFOs
   work from empty.

The west ports are therefore closed whenever the logic behind them is in
reset. The one exception is the owed-beat drain during a core reset, which
involves only fs logic.

Slot requests
~~~~~~~~~~~~~

On ``start``, ``window_fill`` walks a fixed list and issues every entry that
is enabled, one request a cycle at most. The slot parameters are held by
``mb_sequencer`` from ``start`` to ``done`` and are read directly.

.. list-table::
   :header-rows: 1

   * - order
     - request
     - enabled by
     - rectangle
   * - 1
     - current Y
     - ``fill_cur_enable``
     - x = 16 ``cur_mb_x``, y = 16 ``cur_mb_y``, 2 words x 16 rows
   * - 2
     - current Cb
     - ``fill_cur_enable``
     - x = 8 ``cur_mb_x``, 1 word x 16 rows
   * - 3
     - current Cr
     - ``fill_cur_enable``
     - as Cb
   * - 4
     - DEC strips, reference 0, then reference 1
     - ``dec_enable``, reference below ``num_refs``
     - strips of 2 words (16 columns) at ``dec_mb``
   * - 5
     - WIN strips, reference 0, then reference 1
     - ``win_enable``, reference below ``num_refs``
     - strips of 2 words at ``win_mb``

A strip for macroblock (``mb_x``, ``mb_y``) covers columns 16m to 16m + 15.
With ``row_start`` the strips are m = 0, 1 and 2, each only if m is below
``width_mb``. Otherwise the strip is m = ``mb_x`` + 2, if it is below
``width_mb``. Its rows run from max(0, Y - 12) to min(H - 1, Y + 27) with
Y = 16 ``mb_y``, which gives 40 rows, or 28 in the top or bottom row of
macroblocks, or 16 when the picture is one macroblock high.

Chroma requests from the refine (``chroma_req_*``) take the issue register
ahead of the list. Each request issued leaves a tag in an 8-entry FIFO.
No request is issued while the tags and the issue register already hold
eight, which bounds the requests in flight.

Beat routing
~~~~~~~~~~~~

Beats arrive in request order. The tag at the head of the tag FIFO names
the destination and the start address, and a word and row counter gives
each beat its place. Chroma beats go to the ``chroma_data`` register for the
refine. All other beats go to a routing stage, which issues at most one
write per memory per cycle into the memory port registers. The write then
reaches the macro one edge later.

.. list-table::
   :header-rows: 1

   * - beat
     - writes
     - cycles a beat
   * - current Y, row r, word w
     - CUR 128s + 4r + 2w and + 1 (low then high half); on odd rows a DEC
       word of the decimated current macroblock
     - 2
   * - current Cb or Cr, row r
     - CUR 128s + 64 + 2r (Cb) or + 96 + 2r (Cr), and the next word
     - 2
   * - DEC strip, row y
     - on odd rows one DEC word, r x 240 + drow x 12 + ((x mod 96) >> 3)
     - 1
   * - WIN strip, row y
     - one WIN word, wrow x 12 + ((x mod 96) >> 3)
     - 1
   * - chroma
     - ``chroma_data`` register
     - 1, when the refine is ready

Here drow = (y - (Y - 12)) >> 1 and wrow = y - (Y - 12), with Y of
``dec_mb`` or ``win_mb``. A strip starts at the ring address of its first
row and steps 12 words a row (WIN) or every second row (DEC). A strip in
the top row of macroblocks starts at wrow 12 or drow 6.

Decimation
~~~~~~~~~~

Every strip and the current macroblock start on an even row and an even
column. On an even row the routing stage keeps the four horizontal pair
sums of each of the two words (eight 9-bit sums). On the odd row below, it
adds the pair sums of the beat and forms (top + bottom + 2) >> 2 for four
decimated pixels, which go into one DEC word, pixel i in bits 8i + 7 to 8i.
The decimated current macroblock goes to 480 + 16q + 2i + (j >> 2).

Arbitration
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - requesters
     - outcome
   * - WIN0, WIN1
     - fill write, refine read (``refine_winN_request``)
     - the write wins; ``winN_grant`` is low in that cycle and the refine
       repeats the read
   * - DEC port A
     - fill write, coarse read (``coarse_dec_a_enable``)
     - the write wins; ``dec_a_grant`` is low and the coarse read waits a
       cycle
   * - CUR port A
     - fill write, transform read (``transform_cur_a_enable``)
     - the write wins; ``cur_a_grant`` is low and the transform read waits a
       cycle

A grant is the inverse of the registered write enable, so it never depends
on the reader's own request. A reader waits as long as the writes continue.
Beats arrive at most at the ``fs_clk`` rate, so writes take up to 92% of the
core cycles while a rectangle streams in. In a B slot the fill writes CUR
128 times, DEC 96 times and each WIN 80 times, which bounds the cycles that
a reader can lose in one slot.

Completion and flush
~~~~~~~~~~~~~~~~~~~~

``done`` pulses once when every list entry has been issued or skipped and
the last beat of every own request has been written. Chroma traffic is not
part of ``done``. ``busy`` is high while the list runs, a request is held
or tagged, a beat is in the routing stage or a write or chroma beat is
pending. ``core_fill_ready`` and ``chroma_req_ready`` are combinational, so
the unit's clock must run while the refine can send a chroma request or a
chroma beat is due.

A beat never waits for a memory, because fill writes always win. A chroma
beat at the head waits only for the refine, and beats of the other kinds
behind it wait with it, since the frame store answers in order. The refine
must therefore accept chroma beats without waiting for fill work of the
same slot.

``flush`` (``core_flush``) clears the list, the issue register, the tags,
the routing stage and the pending writes in one cycle, without ``done``.

Unit bench
~~~~~~~~~~

``tests/unit/fill/run.sh`` runs three Icarus benches and fails when any
check fails.

.. list-table::
   :header-rows: 1

   * - bench
     - what it checks
   * - ``async_fifo_tb``
     - 20,000 words through the 16 x 64 FIFO at three clock ratios with
       random stalls on both sides, in order and without loss, the FIFO
       reaching full, and single-bit steps of both Gray pointers
   * - ``fs_interface_tb``
     - requests, fill beats and recon beats with random stalls; a core-only
       reset after beat 21 of an 80-beat strip with two more strips owed and
       a request on the port in the first cycle after release; an fs-only
       reset in mid-strip with recon traffic; every fill beat matched to its
       request, recon beats in order, ``recon_first`` on exactly the first
       beat written after each reset, one ``core_flush``, and ports closed
       during each reset
   * - ``window_fill_tb``
     - the 45 slots of ``tests/cases/fill/slots.txt`` against
       ``tests/unit/fill/reference.py``: every request word and every WIN,
       DEC and CUR write with its data, including decimation, plus chroma
       beats, the grants, one ``done`` per slot and a flush in mid-slot

The window bench puts a frame store directly on the core side, so it does
not cover the FIFOs. The functional simulation has no metastability.
Gray coding is covered only by the pointer-step check, and the reset-flag
ordering that the third pointer stage provides is not exercised.
