Control units
=============

Three units on the free-running ``core_clk`` side hold the block together.
``command_decoder`` takes packets from the command port, keeps the picture
parameters and loads WQM. ``mb_sequencer`` runs the macroblock pipeline in
slots, starts every stage unit and opens its clock gate. ``coefficient_output``
packs the header, vectors and levels of each macroblock into output words.
The packet formats and the port rules are those of *Interface of
me_transform*.

Command decoding
----------------

``cmd_ready`` is a flip-flop. We decide it one cycle ahead from the word
waiting at the port, so ``cmd_data`` only reaches a register and never the
output pin. After every transfer ``cmd_ready`` falls for one cycle while the
next word is examined, except inside a matrix body, where every word is
taken and the port runs at one word a cycle. Single-word packets therefore
take two cycles each. Only the decoder's own transfers can make a waiting
word less acceptable, so a ready raised for a word is still valid when the
word is taken.

.. list-table::
   :header-rows: 1

   * - word at the port
     - accepted when
     - effect
   * - PICTURE (opcode 1)
     - no picture is active
     - picture parameters registered, ``picture_start`` pulses one cycle
       later, the picture becomes active and expects width x height
       MACROBLOCK packets
   * - MATRIX (opcode 2)
     - no picture is active
     - the next 64 words are written to WQM at ``matrix*64 + n``
   * - matrix body word
     - always
     - written to WQM one cycle after the transfer
   * - MACROBLOCK (opcode 3), picture expects more
     - the queue has room (two entries)
     - ``quantiser_scale_code`` queued
   * - MACROBLOCK, no picture expects one
     - always
     - dropped
   * - any other opcode
     - always
     - dropped

A picture stays active from its PICTURE packet until ``mb_sequencer``
reports ``picture_done``, which it does when the transform of the last
macroblock has finished. This is the hold rule of the interface: a PICTURE or
MATRIX packet waits at the port with ``cmd_ready`` low until the transform
stage is empty. WQM is written only while ``wqm_load_active`` is high, and the
top gives the decoder the WQM port for exactly that time, so a load never
meets a quantizer read.

MACROBLOCK packets beyond width x height of the picture, or arriving with no
picture active, are dropped. A controller that keeps sending the packets of
an abandoned picture after an fs reset therefore cannot block the port.

A flush (``core_flush``, after an fs reset) drops the picture only when
``mb_sequencer`` reports ``picture_started``, which it sets at the first
slot of the picture. A picture still waiting for its first slot keeps its
parameters, its queue and its later MACROBLOCK packets, whether its PICTURE
packet came before the flush or in the flush cycle.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - reset
     - cleared when a flush drops the picture
   * - ``picture_type``, ``width_mb``, ``height_mb``,
       ``intra_dc_precision``, ``q_scale_type``
     - 2, 6, 6, 2, 1
     - 0
     - no
   * - picture active
     - 1
     - 0
     - yes
   * - macroblocks expected, received column and row
     - 1, 6, 6
     - 0
     - expected flag only
   * - quantiser scale queue
     - 2 x 5, count 2
     - empty
     - yes
   * - matrix body, matrix, index
     - 1, 2, 6
     - 0
     - no
   * - WQM write enable, address, data
     - 1, 8, 32
     - 0
     - no

Slot scheduling
---------------

``mb_sequencer`` keeps four stage registers, each holding one macroblock
(valid, column, row, index mod 4 and quantiser scale code):

- F, the macroblock whose current picture is fetched in this slot (k+1),
- C, the macroblock of the coarse search (k),
- R, the macroblock of the refine (k-1), with the coarse vectors of C,
- T, the macroblock of the transform (k-2), with the type and vectors from R.

In a slot the sequencer starts, where the stage holds a macroblock:

- ``window_fill`` with the current macroblock of F (CUR slot F mod 4, DEC
  current slot F mod 2), the DEC strips for the coarse search of F and the
  WIN strips for the refine of C,
- ``coarse_array`` on C, ``refine`` on R, and the transform chain on T.

The slot ends when every unit started in it has reported ``done`` and the
header has been taken. Then all four stages move on together, and the next
macroblock is loaded into F. Loading F pops the quantiser scale queue. If no
MACROBLOCK packet waits when the next slot is planned and C, R or T holds a
macroblock, that slot starts with F empty, so the macroblocks already in the
pipeline never wait for a later packet. Only with every stage empty does the
sequencer wait for the packet. No slot starts while ``fs_running`` (the
core side's view of the fs reset) is low. I pictures start neither the coarse search nor the refine and fetch no
strips. Their macroblocks pass through C and R empty-handed and reach the
transform with type 0 and zero vectors. Every slot index is taken from the
macroblock index, so CUR slot k mod 4 is written during slot k-1 and read
by the refine in slot k+1 and the transform in slot k+2, and PRED slot k
mod 2 is written in slot k+1 and read in slot k+2.

A picture of N macroblocks takes N + 3 slots when each MACROBLOCK packet
waits in the queue as its slot is planned: one to fetch macroblock 0, then
N slots with a coarse search, and two to drain the refine and the
transform. Every slot that starts with F empty adds one.

Timeline of one steady-state slot (B picture, mid-row). Cycle 0 is the
cycle after the last ``done`` of slot k-1.

.. list-table::
   :header-rows: 1

   * - cycle
     - sequencer state
     - at the end of the cycle
   * - 0
     - WAIT, every unit done
     - stages advance
   * - 1
     - PLAN
     - quantiser scale code of k+1 popped into F, or F left empty if no
       packet waits
   * - 2
     - PLAN
     - active flags and fill enables registered, so the clock gates of the
       started units open
   * - 3
     - LAUNCH
     - start pulses and ``header_valid`` registered
   * - 4
     - WAIT
     - units sample ``start``, ``coefficient_output`` takes the header of
       k-2
   * - 5 to end
     - WAIT
     - fill (k+1 current, DEC k+1, WIN k), coarse k, refine k-1 and
       transform k-2 run, and their ``done`` pulses are collected

The slot costs five cycles of control beyond its slowest unit.

Row changes
~~~~~~~~~~~

The DEC and WIN rings hold the window of one macroblock row. When F is the
first macroblock of a row, its DEC strips (the whole initial window) would
overwrite rows that the coarse search of C, on the previous row, still
reads. When C is the first of a row, its WIN strips would overwrite the
rows of the refine of R. In either case the sequencer leaves those strips
out of the slot and, once every unit of the slot is done, starts
``window_fill`` once more with only the deferred strips before the stages
advance. A row change therefore adds one fill-only phase to two slots: the
slot before the coarse search of the new row (DEC) and the slot before its
refine (WIN). The first macroblock of a picture needs no deferral because
the stage behind it is empty. In a picture one macroblock wide every slot
carries both deferrals in one phase.

Header path
~~~~~~~~~~~

With the transform start the sequencer raises ``header_valid`` with the type,
position, quantiser scale code and vectors of T. ``coefficient_output`` has
one waiting header register besides the packet in progress, so the header is
normally taken in the cycle it is offered. The header of macroblock k is
offered only after the transform of k-1 has reported done, which means every
level of k-1 has been handed over and its packet is already in progress.

The sequencer also decodes ``transform_first`` from T (column 0 and row 0),
which ``reconstruct`` samples at ``start`` to mark the first reconstruction
beat of the picture. It is decoded from the position and not kept as a
flag, so an abandoned picture leaves no mark behind.

Output packing
--------------

Each macroblock gives the header word, the vector words and 256 level
words. The packer emits the vector words from the header it holds (forward
for type 1, backward for type 2, forward then backward for type 3, none for
type 0), then passes the quantizer's level beats through with the block
index in bits 29:27. ``coef_last`` follows the quantizer's ``level_last``.

The port has an output register and one skid register. ``coef_ready`` only
steers these two registers. The packer and the quantizer see a registered
ready (skid register empty), so no path runs from the pin into the
transform chain. The port carries one word a cycle while ``coef_ready`` stays
high.

Abort word
~~~~~~~~~~

``packet_open`` is set when the VLC takes a header word and cleared when it
takes a word with ``coef_last``. When ``abandon`` arrives, the packer drops
its waiting header, its packet in progress and the skid register, and keeps
the word on the port. ``abort_pending`` is set if a packet is open or a
header waits on the port, unless the word on the port is a last word,
which closes the packet itself. The abort word (bits 31:30 = 3, all other
bits 0, ``coef_last`` high) is then loaded as soon as the port register is
free, ahead of the skid register. While ``abort_pending`` is set the packer
takes no word from its own source, so the first header of the next picture
always follows the abort word. A core reset clears both flags and sends no
abort word.

Clock gates and idle
--------------------

Every stage unit runs on a gated clock from a ``clock_gate`` in the top with
``scan_en`` as its test enable. The sequencer computes the enables:

.. list-table::
   :header-rows: 1

   * - gate
     - enable
   * - ``u_gate_window_fill``
     - fill active, or ``window_fill`` busy, or the coarse, refine or dct
       gate enabled
   * - ``u_gate_coarse_array``
     - coarse active, or busy
   * - ``u_gate_refine``
     - refine active, or busy
   * - ``u_gate_dct``, ``u_gate_quantizer``, ``u_gate_inverse_quantizer``,
       ``u_gate_idct``, ``u_gate_reconstruct``
     - transform active, or that unit busy
   * - ``u_gate_coefficient_output``
     - transform active, ``header_valid``, ``coefficient_output`` busy, or
       ``abandon``

An active flag rises one cycle before the start pulse and falls with the
unit's ``done``, so the gate is open when the unit samples ``start``. A unit
keeps its own gate open through ``busy`` until its pending work is done.
``window_fill`` holds the WIN, DEC and CUR arbiters and carries the refine's
chroma fetches, so its gate stays open while any stage runs.
``coefficient_output`` is busy while it holds a header, a packet in progress,
a word in either port register or a pending abort word, so its gate never
closes with ``coef_valid`` high. ``abandon`` opens the gate for the cycle in
which ``abort_pending`` is decided, and ``abort_pending`` and then
``coef_valid`` keep it open until the abort word has been taken. Between
pictures every enable is low, and only the decoder, the sequencer and
``fs_interface`` are clocked.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - ``command_decoder``
     - ``mb_sequencer``
     - ``coefficient_output``
   * - ``core_rst_n`` low
     - everything cleared, ``cmd_ready`` low
     - idle, every stage empty
     - everything cleared, ``coef_valid`` low
   * - core flush (fs reset), picture started
     - picture inactive, queue emptied, further MACROBLOCK packets of the
       picture dropped
     - idle, every stage empty, ``abandon`` pulses for one cycle
     - waiting header and packet dropped; a word already on the port stays
       until it is taken, then an abort word follows if a packet was open
   * - core flush (fs reset), no picture started
     - picture parameters, queue and expected packets kept, including a
       PICTURE taken in the flush cycle
     - state and stages kept, no slot starts until ``fs_running`` is high
       again, ``abandon`` pulses for one cycle
     - waiting header and packet dropped; a word already on the port stays
       until it is taken, then an abort word follows if a packet was open

The stage units have no abort of their own. ``abandon`` therefore also
resets them, through a second ``reset_sync`` in the top
(``u_unit_reset_sync``, input ``core_rst_n`` and not ``abandon``), which
asserts at once and releases two cycles later. In test mode the pin drives
that reset directly. ``window_fill`` also sees the flush pulse itself, one
cycle earlier, while ``fs_interface`` holds the core FIFO halves clear. A kept or
new picture starts only once ``fs_running`` is high again, after the fs
reset has ended, so it never meets a unit still in reset.

The MATRIX load in progress is not affected by a flush, and the WQM contents
survive both resets.

Unit testbench
--------------

``tests/unit/control/run.sh`` runs ``control_tb`` in Icarus with the three
units, clock gates on the kit cell model, the unit reset of the top, and
behavioural stage units with random durations and busy tails. The transform
model sends 256 level beats with random gaps and ``coef_ready`` is random.
The bench checks:

- every output word against the expected header, vectors and levels,
  ``coef_last``, and that ``coef_valid`` and ``coef_data`` hold until taken,
- that PICTURE and MATRIX packets wait while a picture holds the transform
  stage, the WQM contents after two matrix loads, and writes only while
  ``wqm_load_active`` is high and no transform runs,
- the start order of every macroblock (fill, coarse, refine, transform), CUR,
  DEC and PRED slot reuse, the quantiser scale code at each transform, the
  coarse vectors handed to the refine, and unit parameters held until done,
- that no row-start DEC or WIN fill overlaps the search of the previous row,
- that every gate is open a cycle before its start and while its unit is
  busy, and that every gate is closed in idle,
- a flush in mid-picture with a word held on the port, stray MACROBLOCK
  packets, and a flush while the next PICTURE waits at the port,
- the abort word after each flush that cuts an open packet and none after
  the others, with a header and with a last word held on the port at the
  flush, the output gate open while an abort word is due, and the next
  picture's first header held behind the abort word,
- back-pressure held across the end of a picture into idle,
- MACROBLOCK packets offered only after the last word of the macroblock one,
  two or three places earlier, with every picture completed and every word
  checked,
- a PICTURE taken in each cycle from eight before a flush to three after
  it, the flush cycle and the cycles with ``fs_running`` low included,
  abandoned only if its first slot had started and otherwise processed in
  full with the MACROBLOCK packets taken before, during and after the flush,
  and ``picture_started`` against the bench's own model,
- a flush that cuts the last words of a finished picture and keeps the next
  one, which has not started,
- that no start pulse comes from a slot launched while ``fs_running`` is
  low, and that ``abandon`` follows every flush by one cycle.

The pictures cover I, P and B (including an I picture after a B picture),
widths of one to five macroblocks, unknown opcodes between packets, and two
matrix loads. A run takes about three seconds, and seeds 1 to 30 pass.

Eighteen hand-made faults in the three units were each run once, and
seventeen fail the bench. The one that passes lets a slot end without
waiting for the header handshake. The packer always has its waiting header
register free at a transform start, so the handshake is never refused, and
we keep the wait so that the header fields cannot move under a pending
handshake. Of five faults in the abort logic, three fail the bench: no
abort for a header on the port, an abort after a last word on the port,
and ``abort_pending`` left out of ``busy``. The two that pass remove the
hold on the word source and on ``level_ready`` while the abort waits. The
abort word already goes ahead of the skid register, and a new header could
only be lost if it arrived in the one cycle in which the abort waits for a
free port, which needs a new picture. Eleven more faults in the launch and
flush logic were each run once, and all fail the bench. One of them, which
sets ``picture_started`` a cycle late, is caught only by the comparison
with the bench's model, since that cycle can never meet a flush. The stage
models stand in for the
real units, so this bench says nothing about their timing or about the
wiring of the top.
