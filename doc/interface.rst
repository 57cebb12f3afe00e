Interface of me_transform
=========================

``me_transform`` is the motion-estimation and transform partition of the
MPEG-2 4:2:2 encoder. It takes commands and per-macroblock parameters from
the encoder controller on the east edge, fetches the current picture and two
reference pictures from the frame-store controller on the west edge, and
returns quantized coefficients, motion vectors and macroblock types to the
VLC on the east edge and reconstructed pixels to the frame store on the
west edge.

Every data port uses a valid/ready handshake. A transfer happens on a
rising edge of the port's clock with both ``valid`` and ``ready`` high.
Once ``valid`` is high it stays high, with its data unchanged, until the
transfer. ``ready`` may rise and fall freely.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - east
     - core clock, 118 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - east
     - core-domain reset, active low
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - core_clk
     - east
     - command handshake
   * - ``cmd_data``
     - in
     - 32
     - core_clk
     - east
     - command and configuration words
   * - ``coef_valid``, ``coef_ready``
     - out, in
     - 1
     - core_clk
     - east
     - output handshake to the VLC
   * - ``coef_data``
     - out
     - 32
     - core_clk
     - east
     - macroblock header, vector and coefficient words
   * - ``coef_last``
     - out
     - 1
     - core_clk
     - east
     - high with the last word of a macroblock
   * - ``fs_clk``
     - in
     - 1
     -
     - west
     - frame-store clock, 108 MHz, asynchronous to ``core_clk``
   * - ``fs_rst_n``
     - in
     - 1
     - async
     - west
     - frame-store-domain reset, active low
   * - ``req_valid``, ``req_ready``
     - out, in
     - 1
     - fs_clk
     - west
     - fetch request handshake
   * - ``req_data``
     - out
     - 32
     - fs_clk
     - west
     - fetch request word
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1
     - fs_clk
     - west
     - fill beat handshake
   * - ``fill_data``
     - in
     - 64
     - fs_clk
     - west
     - eight pixels of a fetched rectangle
   * - ``recon_valid``, ``recon_ready``
     - out, in
     - 1
     - fs_clk
     - west
     - reconstruction beat handshake
   * - ``recon_data``
     - out
     - 64
     - fs_clk
     - west
     - eight reconstructed pixels
   * - ``recon_first``
     - out
     - 1
     - fs_clk
     - west
     - high with the first reconstruction beat of a picture
   * - ``scan_in``
     - in
     - 8
     - both
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - south
     - scan chain outputs
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - low in functional operation; bypasses the reset synchronizers

Pixels are unsigned 8-bit. Within a 64-bit beat, pixel ``i`` (counted
from the left) occupies bits ``8i+7`` to ``8i``. Signed fields are two's
complement.

Commands
--------

The encoder controller sends packets on ``cmd_data``. The first word of a
packet carries the opcode in bits 31 to 28. Unused bits are sent as 0 and
ignored.

.. list-table::
   :header-rows: 1

   * - opcode
     - packet
     - words
     - fields of the first word
   * - 1
     - PICTURE
     - 1
     - 27:26 picture type (1 I, 2 P, 3 B), 25:20 width in macroblocks
       (1 to 45), 19:14 height in macroblocks (1 to 36), 13:12
       intra_dc_precision (0 to 3), 11 q_scale_type
   * - 2
     - MATRIX
     - 65
     - 27:26 matrix (0 intra luma, 1 non-intra luma, 2 intra chroma,
       3 non-intra chroma); then 64 words, coefficient ``n`` = 0 to 63 in
       the column-major order below, each with the weight in bits 7:0 and
       its reciprocal in bits 31:8
   * - 3
     - MACROBLOCK
     - 1
     - 4:0 quantiser_scale_code (1 to 31)

A picture is one PICTURE packet followed by exactly width x height
MACROBLOCK packets, one per macroblock in raster order. Packets with
other opcodes are accepted and dropped, and so is a MACROBLOCK packet
beyond the picture's count or while no picture is open (after a reset,
until the next PICTURE packet).

The command decoder holds a PICTURE or MATRIX packet at the port, with
``cmd_ready`` low, until the last macroblock of the picture in flight has
left the transform stage. A matrix load therefore never meets a
quantizer read, and a new picture never mixes with the previous one.
MACROBLOCK packets are queued two deep and are accepted while the queue
has room. A MACROBLOCK packet that arrives while the block is in
mid-macroblock waits in the queue and takes effect for its own
macroblock only.

The reciprocal of weight ``W`` is ``R = floor((2^20 + W/2) / W)``
(see the quantizer in the specification). The block uses the value it is
given.

Fetch requests and fill beats
-----------------------------

The block fetches rectangles of the current and reference pictures. Each
request is one word on ``req_data``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:30
     - picture: 0 current, 1 reference 0 (forward), 2 reference 1 (backward)
   * - 29:28
     - plane: 0 Y, 1 Cb, 2 Cr
   * - 27:18
     - x, first pixel column, a multiple of 8
   * - 17:8
     - y, first row
   * - 7:6
     - width in 8-pixel words, minus 1
   * - 5:0
     - height in rows, minus 1

The frame store answers every request with exactly width x height fill
beats, in the order of the requests, row by row from the top, left to
right within a row. A beat carries eight pixels of one row. Requested
rectangles always lie inside the picture. The frame store may take any
time to answer and may stall at any beat. Its answer time is counted from
the cycle in which it takes the request to the cycle in which it offers
the first beat.

For each macroblock the block requests, in this order within its fill
work: the current macroblock (Y 2 x 16, Cb 1 x 16, Cr 1 x 16), the
decimation strips of the reference windows for the coarse search (16
columns by up to 40 rows each, or the first three strips at the start of a
row), the full-resolution strips for the refine, and the chroma reference
rows of each reference's final vector (1 or 2 words by 16 or 17 rows, per
plane and reference). In B pictures both references' chroma is fetched
before the mode is known, and the beats of an unused direction are
dropped. About 520 beats a macroblock in B pictures.

Reconstruction beats
--------------------

For every macroblock of an I or P picture, the block sends 64 beats on
``recon_data`` in raster order of macroblocks: Y rows 0 to 15, two beats a
row (left half first), then Cb rows 0 to 15, one beat a row, then Cr rows 0
to 15. B pictures give no reconstruction beats.

``recon_first`` is high with beat 0 of macroblock 0 of each I or P
picture and low on every other beat. It belongs to the beat like
``recon_data``, holds with it until the transfer, and like it means
nothing while ``recon_valid`` is low. The frame store
places beats by counting from the last ``recon_first``, so a picture cut
short by a reset (see Resets) never shifts the next one. The beats of a
cut picture end at an arbitrary beat, and the frame store may keep or
discard them.

Output words
------------

Each macroblock gives one packet on ``coef_data``: a header word, one
vector word per prediction direction used, and 256 coefficient words.
``coef_last`` is high with the last coefficient word.

.. list-table::
   :header-rows: 1

   * - word
     - bits 31:30
     - other fields
   * - header
     - 0
     - 29:28 macroblock type (0 intra, 1 forward, 2 backward,
       3 interpolated), 27:22 macroblock column, 21:16 macroblock row,
       15:11 quantiser_scale_code
   * - vector
     - 1
     - 29 direction (0 forward, 1 backward), 15:8 horizontal and 7:0
       vertical component in half-pel units, signed
   * - coefficients
     - 2
     - 29:27 block, 23:12 and 11:0 two quantized levels, signed
   * - abort
     - 3
     - all 0; sent with ``coef_last`` high to close a packet that an fs
       reset cut (see Resets)

Forward comes before backward in an interpolated macroblock. Blocks come in
the order Y top-left, Y top-right, Y bottom-left, Y bottom-right, Cb top,
Cr top, Cb bottom, Cr bottom. Within a block the levels run column by
column (horizontal frequency ``v`` outer, vertical frequency ``u``
inner, index ``n = 8v + u``), two levels a word, lower ``n`` in bits 23:12.
Vectors are within f_code 3 horizontally ([-64, +63] half-pels) and
f_code 2 vertically ([-24, +24] used).

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer. While a domain is in reset,
every port of that domain holds ``valid`` and ``ready`` low, and the ports
of the other domain that lead into it do too, so no port accepts a
transfer while the logic behind it is in reset. The one exception is
``fill_ready`` during a core reset: the beats it takes then are owed beats,
which the fs side drops without passing them on. The command and
coefficient ports lead into the core side only, so they go on working
through an fs reset.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``core_rst_n`` low
     - All core state is cleared: the picture in flight, the queued
       MACROBLOCK packets, the picture parameters and the coefficient
       output. The weighting matrices in WQM are kept but must be reloaded
       before they are relied on. A coefficient packet in flight is cut
       without ``coef_last``, so the VLC, which works on ``core_clk``, must
       be reset with ``core_rst_n``. The command decoder forgets a packet
       in progress, so the encoder controller, which also works on
       ``core_clk``, must be reset with ``core_rst_n`` and start a packet
       with its first word after the reset. A body word of a cut MATRIX
       packet would otherwise be read as a packet (weight 1 gives
       R = 2^20, which reads as PICTURE).
       The fs side keeps its owed-beat count. A request word or
       reconstruction beat already offered on ``req_data`` or
       ``recon_data`` stays until the frame store takes it, and the
       request's beats are owed like the others. The fs side sees the
       reset through a two-stage synchronizer, so in the first three
       ``fs_clk`` cycles of the reset it may still offer a word written
       before it. The requests and beats still inside the FIFOs are then
       dropped, and none of them is offered after the reset ends. From the start of the reset, the fs side
       accepts and drops the beats still owed for requests made before
       it. It offers no new request, and passes no fill beat on, until
       that count is zero, so the first request after the reset is
       answered with its own beats however late the old beats arrive.
       The block then waits for a PICTURE packet, whose first
       reconstruction beat carries ``recon_first``.
   * - ``fs_rst_n`` low
     - The fs side clears its FIFO halves and its owed-beat count. The
       core side sees a synchronized flag two or three ``core_clk`` edges
       after the fall, holds its FIFO halves clear while the flag is low
       and abandons the picture in flight (its remaining output words and
       reconstruction beats are lost). A picture is in flight from the
       start of its first macroblock until its last word has left. That
       macroblock starts two ``core_clk`` cycles after its MACROBLOCK
       packet is taken, but not before the third ``core_clk`` edge after
       the core samples the release of an fs reset. The core samples the
       release at the first ``core_clk`` edge after the second ``fs_clk``
       edge after ``fs_rst_n`` rises. Queued and later MACROBLOCK packets
       of the abandoned picture are dropped, and the block waits for a new
       PICTURE packet. From the flag until the core samples the release no
       macroblock starts. A picture that has not started is kept with its
       MACROBLOCK packets and is processed in full after the reset. So a
       PICTURE taken after the fall is never lost. A picture is abandoned
       if its first MACROBLOCK packet was taken before the fall and the
       core had sampled the release of the previous fs reset before the
       fall. It is kept if that packet was taken at the second edge after
       the fall or later, or if the core had not sampled the release of
       the previous fs reset when ``fs_rst_n`` fell. Where the packet is
       taken at the first edge after the fall, or the fall meets the
       sampling edge, either can happen.
       A coefficient word already on ``coef_data`` stays until the VLC
       takes it. If the abandoned picture had a packet open, its header
       sent and its last word not, the block then sends one abort word
       with ``coef_last`` high, so the VLC can discard the packet. The
       flush reaches the FIFO pointers whether or not the units' clock
       gates are open, so an fs reset while the block is idle leaves no
       stale request or beat behind. The frame-store controller must be
       reset together with ``fs_rst_n`` for this block's requests, fill
       beats and reconstruction count: fill data carries no tag, so a
       beat of a request accepted before the reset that arrives after it
       would be taken as the answer to a new request.

Each reset must be held for at least 8 cycles of the slower clock, with
both clocks running, so that both halves of every FIFO clear. A transfer
in the first cycle after either reset ends is accepted normally.

Where two requests meet
-----------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - WIN0, WIN1 (single port)
     - fill writes the refine strip, refine reads
     - the write wins; the refine read is repeated in the next cycle
   * - DEC port A
     - fill writes a strip or the decimated current macroblock, coarse
       search reads
     - the write wins; the coarse read waits a cycle
   * - CUR port A
     - fill writes the next macroblock, transform reads the residual
       source
     - the write wins; the transform read waits a cycle
   * - PRED
     - refine writes and averages chroma (port A), transform reads
       (port B)
     - never meet: they always work on different slots
   * - WQM
     - MATRIX load, quantizer reads
     - never meet: a MATRIX packet waits until the transform stage is
       empty
   * - ring slots of WIN and DEC
     - fill of the next strip, search of the current window
     - never meet: a strip goes to the one ring slot that the current
       window leaves free, and at a row change the fill waits for the
       search of the previous row to end
   * - command port
     - MACROBLOCK packet in mid-macroblock
     - queued; applies to its own macroblock

Throughput and latency
----------------------

A frame store answers each request within 200 ``fs_clk`` cycles when it
takes every request and reconstruction beat in the cycle in which it is
offered, offers the first beat of a request no later than 200 ``fs_clk``
cycles after taking it or, while the beats of the request before are still
going out, in the cycle after the last of them, and offers the other beats
one a cycle.

In B pictures with two references, the VLC takes the header words of
successive macroblocks at most 2,800 ``core_clk`` cycles apart wherever
the later one has a macroblock column of 1 to width - 3, with the frame
store answering each request within 200 ``fs_clk`` cycles and
``coef_ready`` high. In P pictures, with the frame store answering each
request within 200 ``fs_clk`` cycles and ``coef_ready`` high, the last
coefficient word of a macroblock leaves at most 11,200 cycles after its
last current-picture fill beat. A live source sends the MACROBLOCK packets
of a row once the row is in the frame store. A macroblock never waits for
the MACROBLOCK packet of a later one. The latency has no bound while the
frame store holds back an answer, because fill requests are answered in
order.
