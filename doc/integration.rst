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
``build/views``. Nothing in it is committed. ``VIEW_ODB`` names another
database, which make then takes as it stands.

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
       mode, each written in a session with only its own corner and its
       own SPEF loaded
   * - ``me_transform.v``, ``me_transform_power.v``
     - gate-level netlist, without and with supply pins
   * - ``me_transform_slow.spef``, ``me_transform_fast.spef``
     - parasitics from one OpenRCX extraction with the kit's rules, with
       the capacitance taken times 1.12 at the slow corner and times 0.88
       at the fast corner, as in sign-off
   * - ``me_transform_func.sdc``, ``me_transform_shift.sdc``
     - the block's constraints by mode, each port budget tied to the clock
       pin of the register nearest the mean clock arrival

The timing models are written without the port drivers of the block's
constraints, since the chip's own drivers take their place. The SRAM
timing comes from the kit's Liberty views at both corners.

A model must be timed with propagated clocks. It carries the block's clock
tree as minimum and maximum clock-tree-path arcs, and with an ideal clock
OpenSTA takes that insertion delay out of its other arcs.

OpenSTA's ``write_timing_model`` sets the derates aside, so it writes the
nominal delays of its corner. The chip's own 5% derates reach the model's
clock-to-output arcs as they reach any cell, and these arcs stay nominal.
They do not reach the model's setup and hold values, which are checks, so
we add the block's OCV to those values after the model is written:

- In the session that writes the model, each input is timed with the
  block's derates and without them, for each input transition, check and
  capturing clock.
- The shift is the change in the latest arrival at the port that meets
  setup, or in the earliest that meets hold. The port's own arrival, which
  the chip sets, drops out of it.
- ``scripts/add_model_ocv.py`` adds each shift to every value of the
  matching setup or hold table, and says so in the library comment. A
  check table without a shift stops the build.

Each shift comes to about 5% of the data path and the capturing clock tree
behind the input's worst check, so a chip that times the model sees the
input slack of the block's own sign-off. The resets and the scan inputs are
bounded by ``set_max_delay`` in functional mode and have no clocked figure,
so their model checks stay nominal. The model as OpenSTA wrote it and the
shifts are kept in ``build/views/ocv``.

View check
~~~~~~~~~~

``make check-views`` holds the abstract and the models to the final
database. ``make check-views-fails`` shows that it fails on a LEF with
``cmd_valid`` moved to the west edge, and on a slow model whose
``coef_valid`` clock-to-output is raised by a fifth and whose ``cmd_valid``
setup values are lowered by 0.1 ns.

The abstract is read line by line, and a line that the check does not know
fails it. We compare:

- the macro SIZE with the die;
- every port of the database, which must be in the LEF with the same
  direction and use, on the same die edge and layer, with the same shapes;
- the LEF's pins, which must all be ports of the database.

At each corner the block is timed flat, from the final database with that
corner's SPEF and the functional constraints, one corner loaded. The port
drivers are left out on both sides, as in the model. The model is timed in
a wrapper netlist that instantiates ``me_transform``. Its clocks, clock
uncertainty, propagated clocks, derates and port loads are those of the
written ``me_transform_func.sdc``, and each port delay counts from the
clock arrival that the flat run measured at its reference register. Every
input must arrive at the same time in both runs, to within 1 ps, before a
figure is compared. Each figure is compared port by port, and the table
gives the worst of each group.

Setup and hold slack are compared with the OCV shifts in the model. The
shifts are measured on the same flat timing as the block side of the
check, so for these figures the check shows that the model's nominal
checks are right and that each shift reaches its own table. It is not an
independent measure of the OCV.

.. list-table::
   :header-rows: 1

   * - figure
     - port groups
   * - setup slack, hold slack
     - ``fill_*``, ``req_ready``, ``recon_ready``, ``cmd_*``, ``coef_ready``
   * - clock-to-output, the latest arrival at the port after the launching
       clock edge
     - ``fill_ready``, ``req_*``, ``recon_*``, ``cmd_ready``, ``coef_*``

A port fails when its model figure differs from the flat one by more than
20 ps. Both runs take the same extracted delays, so what is left is the
interpolation of the model's load tables and its scalar checks. 20 ps is
0.25% of the ``core_clk`` period and well under the 50 ps hold
uncertainty. A port that has a figure in one run and none in the other
fails, and so does a group without any figure, a missing file, a session
that stops or a line of its output that cannot be read.

These are not compared:

- The resets and the scan inputs and outputs. In functional mode they are
  bounded by ``set_max_delay -ignore_clock_latency``, while their model
  arcs include the clock latency, so the two have no common figure.
  ``scan_en`` and ``test_mode`` are held by case analysis.
- ``req_data[7]`` and ``req_data[18]`` to ``req_data[20]``, which are
  constant and are checked only to be untimed in both runs.
- The earliest clock-to-output. The model keeps only the latest one, so
  hold at the chip's registers behind the block's outputs is timed with
  the late delay.
- Scan shift mode, for which no model is written.
- The dependence on input transition, since the model's checks are scalar
  and both runs have ideal input transitions.
- The LEF obstructions, the netlist and the GDS.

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
The static drops of the block and of the chip's grid add, so the 2.5% of
the specification is shared out. The block takes 0.5% of the supply and
the chip keeps 2.0% for its grid, from the pads to the TopMetal2 straps
over the block. With the feed above the block's own drop is 0.131% at
78.7 mW (sign-off workload, run 22), so its share leaves room for more
than three times that current. The block's sign-off holds it to its 0.5%.

Clocks and resets
-----------------

``core_clk`` (118 MHz) enters mid-east and ``fs_clk`` (108 MHz) mid-west.
They are asynchronous to each other, and every crossing between them is
inside the block. Each clock drives a root buffer beside its pin. The
chip balances its own registers at the ports against the block's
insertion delay, measured on the extracted release build (run 26 of the
run table):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - least (ns)
     - mean (ns)
     - largest (ns)
   * - ``core_clk``
     - slow_1p08V_125C
     - 1.658
     - 1.897
     - 2.187
   * - ``core_clk``
     - fast_1p32V_m40C
     - 0.744
     - 0.858
     - 1.048
   * - ``fs_clk``
     - slow_1p08V_125C
     - 1.137
     - 1.197
     - 1.240
   * - ``fs_clk``
     - fast_1p32V_m40C
     - 0.495
     - 0.526
     - 0.560

The SRAM clock pins arrive at 1.674 to 1.771 ns at slow, all of them
ahead of the mean, since the tree meets part of their input hold.

Each domain's reset is asserted asynchronously and released through a
two-stage synchronizer on its own clock. A reset must be held for at
least 8 cycles of the slower clock with both clocks running. The block
expects three things of its neighbours:

- The frame-store controller is reset together with ``fs_rst_n`` for this
  block's requests, fill beats and reconstruction count. Fill beats carry
  no tag, so a beat of a request accepted before the reset that arrives
  after it would be taken as the answer to a new request.
- The VLC works on ``core_clk`` and is reset with ``core_rst_n``. A core
  reset cuts a coefficient packet without ``coef_last``; an fs reset
  closes a cut packet with an abort word.
- The encoder controller works on ``core_clk`` and is reset with
  ``core_rst_n``, so its first word after the reset starts a packet. A
  core reset makes the block forget a packet in progress, and the body
  words of a cut MATRIX packet would be read as packets (weight 1 gives
  R = 2^20, which reads as PICTURE).

The frame store restarts its placement of reconstruction beats at each
``recon_first``.

Scan
----

Eight chains are stitched by placement, balanced to one flop: 1,240
flops in chains 0 to 5 and 1,239 in chains 6 and 7 (run 22). The clock
tree stage orders each chain again by gated tree, keeping its flops, so
the order within a chain is not the order of placement. The
``fs_clk`` flops come first, so a single chain changes clock, through a
lockup latch (sg13g2_dllrq_1) that holds the bit for half a period. Shift
runs at 25 MHz on both clocks, in phase, with ``scan_en`` high and
``test_mode`` high, which bypasses the reset synchronizers. ``scan_en`` is
also the test enable of every clock gate. In functional operation both
are held low.
