Integration notes
=================

``me_transform`` is delivered as a hard block on IHP SG13G2: one flat
level with eight SRAM macros, signals on Metal1 to Metal5 and its power
grid on TopMetal1. These notes give what the chip needs to place, feed,
time and test it. The ports, packets and reset behaviour are specified in
the interface document (Interface of me_transform), and the figures below
name the run they come from.

Views
-----

``make views`` writes every view from the final database into
``build/views``. Nothing in it is committed.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``me_transform.gds``
     - layout, kit cells and SRAMs merged
   * - ``me_transform.lef``
     - abstract: outline, pins, and every layer up to TopMetal1 blocked
       over the core
   * - ``me_transform_slow.lib``, ``me_transform_fast.lib``
     - timing models at slow_1p08V_125C and fast_1p32V_m40C, functional
       mode, each written in a session with only its own corner loaded
   * - ``me_transform.v``, ``me_transform_power.v``
     - gate-level netlist, without and with supply pins
   * - ``me_transform.spef``
     - parasitics from OpenRCX with the kit's rules
   * - ``me_transform_func.sdc``, ``me_transform_shift.sdc``
     - the block's constraints by mode, with the port budgets resolved to
       numbers

The timing models are written from extracted parasitics with the 5% OCV
derates of the block's own sign-off and without the port drivers of its
constraints, since the chip's own drivers take their place. The SRAM
timing comes from the kit's Liberty views at both corners.

Outline and pins
----------------

The outline is a rectangle of 2,370.24 x 1,580.04 um (3:2, wide side
east-west), fixed at RTL freeze, with the core inset 15.36 um east-west and
15.12 um north-south.
Pins sit on the die edge, Metal3 on the east and west edges and Metal2 on
the south edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``fs_clk`` and ``fs_rst_n`` at mid-height, ``fill_*`` below them,
       ``req_*`` and ``recon_*`` above them
   * - east
     - ``core_clk`` and ``core_rst_n`` at mid-height, ``cmd_*`` above,
       ``coef_*`` below
   * - south
     - ``scan_in``, ``scan_en`` and ``scan_out``, ``test_mode`` in two gaps
       of the south SRAM row

Every port has a flip-flop or a buffer within one or two cell rows of its
pin. Nothing of the block lies above TopMetal1, so the chip may route
TopMetal2 anywhere over it. Metal5 carries signals and the SRAM straps,
and TopMetal1 carries only the block's grid.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the
TopMetal1 straps, 2.2 um wide, running north-south over the whole core on
a pitch of 75.6 um, with ``VSS`` 7.2 um east of each ``VDD`` strap.

The chip must run TopMetal2 straps of each supply east-west over the block
and connect them to every TopMetal1 strap they cross, at a pitch of at
most 100 um for each supply. The block's static drop is computed with
exactly that feed, ``VDD`` crossings at 25 um plus a multiple of 100 um
from the south die edge and ``VSS`` crossings 50 um north of them
(``signoff/me_transform.power.toml``, written by ``make power-sources``).
The block takes the whole 2.5% static drop of the requirements for
itself; drop in the chip's grid adds to it. With that feed the block's
own drop is 0.15% at 77.1 mW (sign-off workload, run 07).

Clocks and resets
-----------------

``core_clk`` (118 MHz) enters mid-east and ``fs_clk`` (108 MHz) mid-west.
They are asynchronous to each other, and every crossing between them is
inside the block. Each clock drives a root buffer beside its pin. The
chip balances its own registers at the ports against the block's
insertion delay, measured on the extracted route of the frozen RTL
(run 07 of the run table):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - least (ns)
     - mean (ns)
     - largest (ns)
   * - ``core_clk``
     - slow_1p08V_125C
     - 1.613
     - 1.819
     - 2.105
   * - ``core_clk``
     - fast_1p32V_m40C
     - 0.731
     - 0.824
     - 1.047
   * - ``fs_clk``
     - slow_1p08V_125C
     - 1.128
     - 1.189
     - 1.233
   * - ``fs_clk``
     - fast_1p32V_m40C
     - 0.489
     - 0.522
     - 0.546

Each domain's reset is asserted asynchronously and released through a
two-stage synchronizer on its own clock. A reset must be held for at
least 8 cycles of the slower clock with both clocks running. The block
expects two things of its neighbours:

- The frame-store controller is reset together with ``fs_rst_n`` for this
  block's requests, fill beats and reconstruction count. Fill beats carry
  no tag, so a beat of a request accepted before the reset that arrives
  after it would be taken as the answer to a new request.
- The VLC works on ``core_clk`` and is reset with ``core_rst_n``. A core
  reset cuts a coefficient packet without ``coef_last``; an fs reset
  closes a cut packet with an abort word.

The frame store restarts its placement of reconstruction beats at each
``recon_first``.

Scan
----

Eight chains are stitched by placement, balanced to one flop: 1,240
flops in chains 0 to 4 and 1,239 in chains 5 to 7 (run 07). The
``fs_clk`` flops come first, so a single chain changes clock, through a
lockup latch (sg13g2_dllrq_1) that holds the bit for half a period. Shift
runs at 25 MHz on both clocks, in phase, with ``scan_en`` high and
``test_mode`` high, which bypasses the reset synchronizers. ``scan_en`` is
also the test enable of every clock gate. In functional operation both
are held low.
