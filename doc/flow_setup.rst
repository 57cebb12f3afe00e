Flow set-up on IHP SG13G2
=========================

me_transform is placed and routed by our OpenROAD stages (``flow/*.tcl``)
on IHP SG13G2. Whatever those stages take from the kit beyond the cell and
SRAM views is generated into ``build/setup`` by the scripts in
``flow/setup`` when the build starts (``make setup``), from the installed
PDK. Nothing of the kit is kept in the repository. The next blocks on this
kit take the same set-up, the same two correlation checks and the stage
margins below.

Generated set-up
----------------

.. list-table::
   :header-rows: 1

   * - file
     - generator
     - taken from the kit
     - change against the kit
   * - ``sg13g2_tech.lef``
     - ``make_tech.py``
     - the standard-cell technology LEF
     - none, a copy
   * - ``tracks.tcl``
     - ``make_tech.py``
     - LibreLane's ``tracks.info``
     - tracks on Metal1 to Metal5 and TopMetal1 only
   * - ``dont_use.txt``
     - ``make_cell_lists.py``
     - LibreLane's synthesis and place-and-route exclude lists
     - adds tri-state cells, latches, fill, decap and antenna cells
   * - ``clock_cells.txt``
     - ``make_cell_lists.py``
     - cell names
     - ``buf_2`` to ``buf_16`` and ``inv_2`` to ``inv_16`` for the tree,
       ``slgcp_1`` and ``dllrq_1``
   * - ``logic_cells.txt``
     - ``make_cell_lists.py``
     - the cell LEF
     - every cell not in ``dont_use.txt``
   * - ``layer_rc.tcl``
     - ``make_layer_rc.py``
     - the OpenRCX rules ``IHP_rcx_patterns.rules``
     - per-layer resistance and capacitance for the estimates
   * - ``layer_rc_global_route.tcl``
     - ``make_layer_rc.py``
     - the same rules
     - as ``layer_rc.tcl``, with Metal2 scaled for the global-route
       estimate (see Layer RC)
   * - ``layer_rc_slow.tcl``, ``layer_rc_fast.tcl`` and their
       ``_global_route`` forms
     - ``make_layer_rc.py``
     - the same rules
     - the two files above for one corner each, capacitance times 1.12
       (slow) or 0.88 (fast), with the wire RC of that corner

The set-up may only remove cells or tighten rules. ``check_setup.py``
(``make check-setup``) fails when ``dont_use.txt`` frees a cell that the
kit excludes, when a list names a cell the kit does not have, when a
width, pitch, spacing or area rule of our LEF is below the kit's, or when a
track pitch is below the kit's. ``make check-setup-fails`` runs it on a
loosened set-up (``tests/cases/setup_loosened``) and expects both faults.

The clock gate ``sg13g2_slgcp_1`` is on the kit's exclude lists, and the
lockup latch ``sg13g2_dllrq_1`` is banned with the other latches. Both
stay in ``dont_use.txt``, so synthesis and repair never pick them. They
enter the block only as instances, the gate through ``clock_gate`` and the
latch through scan stitching, which is why they appear in
``clock_cells.txt``.

Starting a new block
--------------------

The generated set-up holds for any block on this kit. A new block sets the
items below, and nothing else in ``flow/`` names me_transform.

.. list-table::
   :header-rows: 1

   * - item
     - where
     - me_transform
   * - design name, SRAM macros, clock period for synthesis, the flow's
       constraints and the mode constraints
     - ``BLOCK SETTINGS`` at the top of the Makefile
     - ``me_transform``, five SRAM masters, 8,474 ps
   * - RTL files and bench
     - ``design.json``
     - 
   * - die and core outline
     - ``flow/floorplan.tcl`` (``OUTLINE``), held by
       ``scripts/check_floorplan.py``
     - 2,370.24 x 1,580.04 um, fixed at RTL freeze
   * - macro rows and pin groups
     - ``flow/macros.tcl``, ``flow/pins.tcl``
     - see the plan's floorplan
   * - routed context of the layer RC and the global-route Metal2 factor
     - ``flow/setup/make_layer_rc.py``
     - measured on me_transform; a new block starts from these and takes
       them again from its first route
   * - stage margins
     - ``doc/stage_margins.csv``
     - derived on me_transform (see Stage margins)

Layer RC
--------

``make_layer_rc.py`` takes the capacitance of each signal layer from the
OpenRCX rules in the context that a routed wire on that layer actually has,
so that the estimate and the extraction read the same tables. Width and
pitch come from the technology LEF. For each side of a wire the rules give
coupling plus fringe against the spacing to the nearest wire on the same
layer, in a table chosen by the nearest metal below (or the substrate) and
above (or none). The script weights these values by the shares in the
table that follows, adds both sides and multiplies by the ratio of
extracted to centre-line length. A side with no neighbour within six
tracks is open and takes the widest spacing of the rules (2.52 um).

We measured the shares on the routed database of release 1.3 (run 20)
with ``scripts/routed_context.py`` (``make routed-context``), along the
centre line of every signal wire in its preferred direction. The context
is everything OpenRCX sees: signal wires, power straps and via stacks, and
the pins and obstructions of the cells and SRAMs. Beside a side with a
neighbour, a routed wire that crosses below or above counts over its width
plus 0.1 um on each side, because the rules treat the metal below or above
as a full plane and the fringe field reaches past a crossing wire's edges.
Beside an open side it counts with 0.3 um on each side, because the fringe
of an open side reaches further.

The same script extracts the database with OpenRCX, wire shape by wire
shape, and compares each wire with the model taken sample by sample along
it. With 0.1 um on every side, the sides with a neighbour came within 1% of
OpenRCX on every layer, but the open sides read 2% (Metal5) to 10%
(Metal3) low. Metal4, with 47% of its sides open, missed the layer target
for that reason. With 0.3 um beside the open sides the model is within 1%
of OpenRCX on every layer (OpenRCX over the model 1.003, 1.008, 1.001 and
0.997 on Metal2 to Metal5).

Every routed segment is drawn half a wire width (0.1 um) past its end
points and OpenRCX extracts the whole shape, while the estimates count
centre lines. What OpenRCX gives an end differs by layer, so the script
fits the extension of an end wire by wire: 0.039 um on Metal2, 0.083 um on
Metal3, 0.172 um on Metal4 and 0.066 um on Metal5. Metal2 segments average
4.2 um, so the drawn length (a factor of 1.048) had put Metal2 about 3%
over OpenRCX on every route.

.. list-table:: Routed context, run 20
   :header-rows: 1

   * - layer
     - neighbour one track away
     - open sides
     - metal below, sides with a neighbour
     - metal below, open sides
     - metal above, sides with a neighbour
     - metal above, open sides
     - extracted over centre-line length
   * - Metal2
     - 26.1%
     - 19.0%
     - 33.7%
     - 31.2%
     - 41.8%
     - 53.2%
     - 1.014
   * - Metal3
     - 35.0%
     - 11.9%
     - 39.6%
     - 50.8%
     - 18.5%
     - 17.8%
     - 1.012
   * - Metal4
     - 22.4%
     - 47.4%
     - 64.5%
     - 74.0%
     - 4.5%
     - 7.5%
     - 1.006
   * - Metal5
     - 40.7%
     - 31.7%
     - 62.8%
     - 72.5%
     - 6.8%
     - 3.4%
     - 1.001

The neighbour shares are per side of the wire. ``make_layer_rc.py`` holds
the full distribution (one to six tracks) and the split of the metal below
and above by layer. Metal1 carries no routed wire, because every pin is
reached by a via, so it keeps the former assumption of half the neighbour
tracks occupied with Metal2 above. The resistance is the rules' own
(``RESOVER``), which is also what OpenRCX gives the routed wires
(0.44 ohm/um on Metal2 to Metal5). Each via takes the LEF's cut resistance.

.. list-table::
   :header-rows: 1

   * - layer
     - capacitance (fF/um)
     - previous value, first full route's context (fF/um)
     - OpenRCX average, run 20 (fF/um)
     - resistance (ohm/um)
   * - Metal1
     - 0.179
     - 0.179
     - 
     - 0.688
   * - Metal2
     - 0.149
     - 0.152
     - 0.147
     - 0.440
   * - Metal3
     - 0.166
     - 0.166
     - 0.168
     - 0.440
   * - Metal4
     - 0.127
     - 0.121
     - 0.128
     - 0.440
   * - Metal5
     - 0.163
     - 0.164
     - 0.163
     - 0.440
   * - Via1 to Via4
     - 
     - 
     - 
     - 20 ohm a cut

On run 20 these values estimate each layer within 1.2% of OpenRCX (Metal2
+1.2%, Metal3 -1.0%, Metal4 -0.7%, Metal5 +0.2%), against +3.4%, -0.7%,
-5.8% and +0.7% with the previous values. Run 20 is the route the figures
come from. Run 22, the first build with them and their first independent
test, reads Metal2 +1.1%, Metal3 -0.4%, Metal4 -0.6% and Metal5 +2.6%.
The correlation figures in the next section are those of the first full
route, with the layer values before these.

Placement and clock-tree estimates use the average of Metal2 to Metal5 for
signals and of Metal3 to Metal5 for clocks (``set_wire_rc``). After global
routing, every segment takes its own layer's values. The global-route
estimate also draws a wire from every pin to the centre of its gcell
(7.2 um square) on Metal2. On the first full route those wires add 904 mm
to the 1,232 mm of Metal2 in the global route, against 1,300 mm of routed
Metal2. The global-route and detailed-route entry stages therefore read
``layer_rc_global_route.tcl``, in which Metal2 takes 0.608 of its value
above (1,300 / 2,136). On the first full route this took the median of
extracted minus estimated slack over the 1,000 worst endpoints from
+216 ps (new layer values alone) to -5 ps, with 77 endpoints still beyond
150 ps, most of them short multiplier nets whose one-gcell routes the
estimate still overstates. The factor depends on the block's pins per mm
of Metal2 and is taken again from each routed run.

The kit has one set of nominal extraction rules. Sign-off times the slow
corner at 1.12 times the extracted capacitance and the fast corner at 0.88
times it, the spread of the kit's other rule sets. Every stage from global
placement to the ECO therefore reads ``layer_rc_slow.tcl`` and
``layer_rc_fast.tcl`` (or their global-route forms), which set each
corner's layer and wire RC with that spread. Resistance stays nominal, as
in sign-off. Repair then works against the capacitance that sign-off
times, and a stage's slack is sign-off's view of that stage. On the
frozen RTL this cost 0.3% of area at the global route (run 08).

Clock tree and hold repair
--------------------------

The tree builder sees the clock gates and their clones, which place takes
out of each unit gate for every compact group of its registers (at most
128 loads within 400 um). ``flow/cts.tcl`` then adjusts the tree it
builds, in this order:

- Leaf loads more than 150 um from their leaf buffer get a copy of the
  leaf, placed halfway between the leaf's feed and the group, so that the
  feed and the copy share the long wire.
- The scan chains are ordered again by gated tree (``flow/scan_order.tcl``).
  Each chain keeps its flops, its clock domains in order and the last flop
  of each domain. Links between two gated trees carry the skew between the
  trees, and on run 15 they held 2,757 of the 2,786 scan hold buffers.
- A buffer that is the only load of another buffer is taken out of the
  latest branches, and a buffer is put in front of the earliest branches,
  towards a spread of 0.36 ns at the slow corner on the placement
  estimate plus each clock pin's route delay. Branches that clock a
  register in a gate enable's fan-in keep their delay. The route delay is
  the difference between a pin's arrival on a global route of the whole
  design and on the placement estimate. It is needed because the SRAMs
  block Metal2 to Metal4, so a clock net that crosses one north to south
  routes around it. On run 22 the coarse array's clock nets across the
  decimated-window SRAM had two to four times their estimated
  capacitance, their branch was padded as early, and at extraction it
  held the latest register of core_clk.
- Each SRAM clock pin loses the delay buffers of its own chain, from the
  SRAM end, down to the earliest register. The SRAMs then meet part of
  their input hold (up to 0.75 ns at slow) with the tree, and their read
  paths gain the difference.

Hold is repaired at the clock tree and the global route with a margin of
0.05 ns. The SRAM inputs get 0.10 ns, through a hold uncertainty of
0.10 ns at the SRAM clock pins that only the flow's constraints carry
(sign-off keeps 0.05 ns). The basis is the step from the global-route
estimate to the detailed route's extraction on run 15, at the fast
corner, before the ECO:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - largest fall in hold slack (ns)
     - 99.9th percentile (ns)
   * - SRAM address and data inputs
     - 397
     - 0.077
     - 0.072
   * - register data inputs
     - 9,888
     - 0.099
     - 0.085
   * - scan inputs
     - 9,908
     - 0.091
     - 0.067
   * - clock-gate enables
     - 166
     - 0.071
     - 0.070
   * - output ports
     - 131
     - 0.077
     - 0.075

The few registers that fall further than 0.05 ns are left to the ECO,
which repairs hold on the extracted database (see ECO on the routed
database). The SRAM inputs take twice
the margin because a miss there needs a delay cell in the SRAM's pin
field, where the ECO route is most crowded.

ECO on the routed database
--------------------------

``flow/eco.tcl`` takes the routed database and its OpenRCX extraction,
with the capacitance times 1.12 at the slow corner and 0.88 at the fast
corner, and repairs only what misses there: slew and capacitance with
``repair_design``, then setup and hold. A net that ``repair_design``
leaves over its slew or capacitance limit gets a ``buf_8`` beside its
driver, and a net over the fanout of 8 keeps its seven nearest loads and
hands the rest to a ``buf_4`` amid them. Every other cell is locked while
the new and resized cells are legalized.

Hold is repaired to the signed-off constraints. The flow's extra 0.05 ns
at the SRAM clock pins covers the step from estimated to extracted wires,
which the ECO does not take, so the ECO removes it. Any delay added after
the detailed route comes off setup slack that the detailed-route stage
margin has to cover. The resizer takes the buffer with the most delay for
its area, ``sg13g2_dlygate4sd3_1`` (0.24 ns at fast, 0.54 ns or more at
slow), for a hold miss of any size, so the ECO holds the delay cells from
it, and a miss gets ``sg13g2_buf_1`` stages (about 0.04 ns at fast and
0.07 to 0.12 ns at slow each).

A clock leaf whose registers lie across an SRAM from their leaf buffer
(north and south of it, where no vertical layer passes) and see more than
150 ps of clock slew at slow hands those registers to a copy of the
buffer amid them, fed from the leaf's input (``flow/clock_leaves.tcl``).
A feed that then passes 8 loads shares them with copies of its own
driver. The copies are made on a global route of their own ahead of the
global-route stage (``flow/global_route_leaves.tcl``), so that the
stage's hold repair and the detailed route see them. The stage itself
cannot make them, since ``repair_design`` stops on the parasitics that
the edits leave in its session (EST-0104). The ECO applies the same rule
to the extracted slews. Where it copies a leaf, it runs a second pass on
the extraction of the first, because the new leaf has no extracted wire
in the first pass and the hold of its registers is seen only in the
second.

The detailed router rewrites every routed wire that is not FIXED, and
around a change it reroutes neighbours and clock trunks. In run 07 an ECO
of 22 cells let it rework nets over the whole block. The stage therefore
routes locally:

- The ECO nets lose their wires. They are the nets of new and resized
  cells and every net that gained or lost a pin.
- Nets whose pins span a box that reaches within 10 um of a changed cell
  stay free, so that the router can move them aside for the new pins.
  Clock trunks that pass over a changed cell are among them. Without them, shorts
  between the new buffers' nets and held nets on Metal2 beside the clock
  gates stayed for every iteration.
- Every other routed net is held: its wire is copied with each path
  FIXED, which the router neither moves nor rewrites, and the net gets its
  own wire back after the route. The router keeps its own copy of the
  design between calls in one session, so this route is the session's
  only one, and a violation left by it stops the stage.
- The stage reports the ECO nets, their wire before and after, and every
  other net whose wire changed, by comparing each net's wire before and
  after.

Antenna rounds are local too. Each round runs in a session of its own
(``flow/eco_antennas.tcl``, at most three): diodes go on the nets that
break the rule, those nets lose their wires, and they are routed again
with the nets beside the diodes free and every other net held, as above.
A round reports the same figures as the ECO. A round in the ECO's own
session left 359 nets without wires (run 10), because the router still
held the first route's copies. Until runs/14 the rounds therefore routed
the whole block with no net held, and two diode rounds there changed 833
nets. On the same ECO database the local round put 4 diodes on the one
violating net and changed 16 other nets, and in run 15 one round put 2
diodes on 2 nets and changed 7 others. ``flow/eco_extract.tcl`` then
checks antennas and routing, writes the ECO database and extracts it.

Antennas
--------

``check_antennas`` sees an SRAM only through its LEF. It takes each pin's
gate area, but not the wire inside the macro, which takes up to 41% of
the kit's cumulative ratio of 200 on the GDS, and it does not know that an
SRAM output joins its driver only on the pin's Metal2. A route that climbs
before it reaches an SRAM pin therefore leaves gates exposed that the
checker passes. On run 24 one net broke the rule on the GDS
(``u_pred.u_macro/B_ADDR[7]``, 245 on Metal3), and another route moves
the fault to other nets. Every SRAM pin is therefore protected, whatever
its route (``flow/macro_diodes.tcl``):

- Every SRAM input, and every gate that an SRAM output drives, gets an
  ``sg13g2_antennanp`` beside it. The diode of an SRAM pin goes to the
  first row outside the macro's halo, below the pin, and that of a gate
  to its right. Legalization then places them.
- Placement protects every pin except the clock pins, which the tree
  builder moves to leaf nets. The global route adds the clock pins and
  the pins that repair has put on new nets, ahead of timing repair, and
  the ECO adds those of its own hold buffers. A pin with a diode within
  40 um keeps it, since the router joins a diode that near on Metal2 or
  Metal3. A diode that a buffer has left on the driver's side, on a net
  with no pin to protect, moves to the pin's new net when it is that near.
- ``repair_antennas`` then treats the rest of the block as before.

The GDS is checked by ``scripts/antenna_gds.sh`` (``make
check-antennas``) with a stricter copy of the kit's antenna deck. The
kit's deck takes a gate as protected once any diffusion joins its net, on
any layer, and then allows a ratio of 20000, so it passes a gate whose
driver joins it only on a higher metal. The copy, written at run time by
three edits of the kit's deck, counts the metal of each layer unless a
diffusion joins the gate by that layer, and holds the cumulative sum to
200. It reads the metal and the gates inside the macros, and it takes
about 22 minutes on this block at 4 threads.

Correlation with OpenRCX
------------------------

``scripts/rc_correlation.py`` holds the estimates to OpenRCX, with the
kit's rules as they are, on one routed database and its global route. It
fails on either of two targets:

- per layer, the capacitance of every routed net (signal and clock) as the
  flow estimates it must lie within 5% of OpenRCX. Layers with less than
  2% of the extracted total are shown but not judged.
- the 1,000 worst setup endpoints after global routing, at the slow corner
  with the global-route estimate, must each lie within 150 ps of their
  slack after OpenRCX extraction of the routed database. Both sides take
  sign-off's slow corner: the estimate through ``layer_rc_global_route_slow.tcl``
  and the extraction with its capacitance times 1.12. Up to run 07 both
  sides were nominal.

The estimate of a layer is the routed length on that layer (centre lines
between the wire's points, as the detailed router counts them) times the
layer's capacitance in ``layer_rc.tcl``. For the extracted side, OpenRCX
runs once with no merging of segments (``-max_res 0 -no_merge_via_res``),
so every resistor stands on one wire shape and its ground and coupling
capacitance belong to that shape's layer. The split takes OpenRCX's own
capacitance of each segment, so it needs no assumption about how a net's
capacitance divides over its layers. Coupling between wires on two layers
counts on each net's own layer, as it does in the per-layer estimate. OpenRCX
gives the vias no capacitance.

Both slack lists come from ``scripts/endpoint_slack.tcl``, which times one
database in its own session at the slow corner only, with the functional
constraints (``constraints/me_transform_func.sdc``) that sign-off reads.

The figures below come from the first full route of me_transform, flow at
commit 0e198dc. Its databases (``build/me_transform/7_grt.odb`` and
``6_final.odb``) were copied to ``build/rc_check/snapshot`` before the
build moved on, and the report is ``build/rc_check/snapshot/rc_correlation.rpt``.
The check fails on both targets.

.. list-table::
   :header-rows: 1

   * - layer
     - routed length (mm)
     - layer RC (fF/um)
     - estimate (pF)
     - OpenRCX (pF)
     - OpenRCX (fF/um)
     - share
     - estimate against OpenRCX
   * - Metal2
     - 1,299.6
     - 0.207
     - 268.7
     - 192.4
     - 0.148
     - 32.9%
     - +39.7%
   * - Metal3
     - 1,795.7
     - 0.224
     - 402.2
     - 301.7
     - 0.168
     - 51.6%
     - +33.3%
   * - Metal4
     - 331.3
     - 0.208
     - 68.8
     - 41.1
     - 0.124
     - 7.0%
     - +67.6%
   * - Metal5
     - 300.4
     - 0.210
     - 63.1
     - 49.2
     - 0.164
     - 8.4%
     - +28.3%
   * - all
     - 3,726.9
     - 
     - 802.8
     - 584.3
     - 
     - 
     - +37.4%

Metal1 carries no routed wire, because every pin is reached by a via. The
routed lengths are those the detailed router reports. A default
extraction, with merged segments, gives the same 584.3 pF.

After global routing the worst setup slack in the functional constraints is
+0.033 ns, and after extraction it is +0.412 ns. Over the 1,000 worst
endpoints, extracted slack minus estimated slack runs from -600 ps to
+1,606 ps, with a median of +957 ps.

.. list-table::
   :header-rows: 1

   * - extracted minus estimated (ps)
     - endpoints
   * - below -150
     - 64
   * - -150 to -50
     - 68
   * - -50 to 0
     - 89
   * - 0 to +50
     - 59
   * - +50 to +150
     - 8
   * - above +150
     - 712

There are three causes:

- The layer RC is 28% to 68% above OpenRCX on every layer. It assumes half
  of the neighbour tracks occupied and full planes above and below. Metal4
  averages 0.124 fF/um, less than the rules give an isolated wire between
  full planes (0.152 fF/um), so much of it has no plane on one side.
- Global routing counts 4,919,544 um of wire against 3,726,939 um routed,
  32% more, and the estimate builds its networks on those longer routes.
- The 64 endpoints below -150 ps are the coarse array's ``a_data`` and
  ``b_data`` registers, which take the read data of the decimated-window
  SRAM (``u_dec``). On ``a_data[13]`` extraction takes 0.95 ns off the
  capture clock and only 0.38 ns off the SRAM's clock, so the skew moves
  by 0.58 ns against the path.

Two trials, outside the flow, show how far the layer values alone can go.
With each layer's capacitance set to its OpenRCX average above, the layer
check passes by construction, but 634 of the 1,000 endpoints still differ
by more than 150 ps (median +205 ps). With the global-route resistance and
capacitance also scaled by the routed-to-global length ratio (0.758), the
median comes to -5 ps and the range to -468 ps and +229 ps, but 184
endpoints remain beyond 150 ps (151 below, 33 above). New layer values
alone will therefore not meet the slack target.

The spread that remains comes from single nets, and a size-1 driver
turns a long net's error into a large gap. The global route's electrical
repair therefore holds every transition to 0.5 ns, a limit that only the
flow sets (the kit's own is 2.5 ns). On run 24 it resized 2,224 cells and
added 3,076 buffers, 2.1% of area at the global route, and the endpoints
beyond 150 ps fell to 154, from 317 on run 22 without it.

Stage margins
-------------

A stage's margin is the setup slack an endpoint must show at that stage,
with that stage's parasitics, to be sure of passing after extraction.
``scripts/stage_margins.py`` times every setup endpoint at the slow corner
on each stage database and on the final one, all with the functional
constraints:

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - parasitics
     - clocks
   * - placement
     - ``5_place.odb``
     - placement estimate
     - ideal
   * - clock tree
     - ``6_cts.odb``
     - placement estimate
     - propagated
   * - global route
     - ``7_grt.odb``
     - global-route estimate
     - propagated
   * - detailed route
     - ``8_route.odb``
     - OpenRCX, kit rules
     - propagated
   * - final
     - ``6_final.odb``
     - OpenRCX, capacitance times 1.12
     - propagated

The final slack is taken as sign-off times it, with every extracted
capacitance raised by 12% at the slow corner (max RC). The optimism of an
endpoint at a stage is its stage slack minus its final slack. A run's
margin for a stage is the largest optimism over every endpoint the two
databases share, plus a guard of 50 ps, rounded up to 10 ps.

The script then checks the rule with the margins in
``doc/stage_margins.csv``: no endpoint whose stage slack met its stage's
margin may fail at the final database. It also fails when a margin in the
table is below the one this run derives, or when a stage database is
missing. It writes the table it derives (``stage_margins.csv`` in its work
folder).

The script also sorts the endpoints into classes (SRAM inputs, clock-gate
enables, coarse-array registers, other registers, output ports and the
two logic-gate ends of the reset bounds) and gives, per stage and class,
the largest optimism, its 99.9th percentile and the margin the stage
would need without that class. That shows which part of a margin is one
class of endpoint and which is the spread of all of them.

The table takes, stage by stage, the larger margin of the builds of the
flow that the stage and the stages after it run, each timed at the slow
corner with sign-off's spread on 22,226 to 22,231 constrained setup
endpoints (the ``run`` column). Placement, the clock tree and the global
route take the larger of run 18 (the release build of commit 25b5646),
run 19 (a build of that commit at 4 threads) and run 20 (the release
build of commit cf82807). Run 20 needs more than runs 18 and 19 at
placement (3.22 against 2.91 ns) and at the clock tree (2.18 against
1.54 ns), so those two margins rest on run 20 alone. Run 26, the first
build with the present global route and ECO, needs less at all three
(2.24, 1.17 and 0.54 ns).

The detailed-route margin covers the delay that the ECO adds after the
detailed route, so it is taken from run 26 alone, the only build of the
present ECO: 0.196 ns of optimism, at
``u_coarse_array.g_pe[0].next_pixel[5]``, whose hold the ECO repaired with
one ``sg13g2_buf_1``. Without the coarse-array registers it would be
0.07 ns (0.010 ns at a refine register). The margin has not been tested
on a build it did not come from. An ECO hold repair that needs more
than one ``sg13g2_buf_1`` stage on an endpoint can take more than it.

.. csv-table:: Stage margins
   :file: stage_margins.csv
   :header-rows: 1

``optimism_ns`` is over every shared endpoint, and ``worst_optimism_ns``
over the 1,000 worst endpoints of the final database. The margin is taken
from the first. By class, on run 26:

.. list-table::
   :header-rows: 1

   * - stage
     - largest optimism
     - class
     - margin without that class (ns)
     - left by
   * - placement
     - 2.181 ns at ``u_dec.u_macro/A_DIN[1]``
     - SRAM inputs, 246 of 422 above 1 ns
     - 1.36
     - coarse-array registers, 1.304 ns
   * - clock tree
     - 1.110 ns at ``u_command_decoder.matrix_index[3]``
     - other registers
     - 1.01
     - coarse-array registers, 0.957 ns
   * - global route
     - 0.488 ns at ``u_fs_interface.recon_word[24]``
     - other registers (0.399 ns at the 99.9th percentile)
     - 0.41
     - coarse-array registers, 0.360 ns
   * - detailed route
     - 0.196 ns at ``u_coarse_array.g_pe[0].next_pixel[5]``
     - coarse-array registers (0.045 ns at the 99.9th percentile)
     - 0.07
     - other registers, 0.010 ns

The systematic part sits in the SRAM inputs at placement, where the hold
repair of the clock tree and the global route still adds delay cells to
the address and data paths. From the clock tree on, the largest optimism
is a single register and the classes lie close together, which is the
spread of the estimate. At the detailed route the SRAM inputs take
0.005 ns at most.

Run 26 passes the check with this table, and no endpoint that met its
stage's margin failed at the final database. Runs 18 to 20 passed with
their own tables. Runs 18 and 19 were not checked again with this one,
since their databases are not kept.

.. list-table::
   :header-rows: 1

   * - stage
     - margin (ns)
     - run 18 needs (ns)
     - run 20 needs (ns)
     - run 26 needs (ns)
     - endpoints of run 26 that met it
   * - placement
     - 3.22
     - 2.90
     - 3.22
     - 2.24
     - 19,776 of 22,228
   * - clock tree
     - 2.18
     - 1.52
     - 2.18
     - 1.17
     - 21,241 of 22,228
   * - global route
     - 0.96
     - 0.96
     - 0.93
     - 0.54
     - 22,154 of 22,229
   * - detailed route
     - 0.25
     - 0.14
     - 0.15
     - 0.25
     - 22,229 of 22,229

Running the checks
------------------

Both checks take the stage settings of the Makefile (``DESIGN``,
``RESULTS``, ``SETUP_DIR``, ``MACROS``) and write their report and work
files beside the report:

::

  openroad -no_init -exit -python scripts/rc_correlation.py
  python3 scripts/stage_margins.py

``GRT_ODB``, ``ROUTED_ODB``, ``LAYER_RC`` and ``REPORT`` override the
defaults of the first, and ``PLACE_ODB``, ``CTS_ODB``, ``GRT_ODB``,
``ROUTE_ODB``, ``FINAL_ODB``, ``MARGINS`` and ``REPORT`` those of the
second. On me_transform each takes about 2.5 minutes with one thread a
session, the correlation in three sessions and the margins in four.

Each check has a case that must fail:

- ``tests/cases/layer_rc_scaled.py`` writes a layer RC with one layer's
  capacitance times 1.2 (``make check-rc-fails``). With Metal3 raised on
  run 07 the layer check fails on Metal3 alone (+19.7%).
- ``tests/cases/margins_tightened.py`` writes the margin table with the
  clock-tree margin at zero (``make check-margins-fails``), and the check
  then fails on that stage.
- An endpoint that fits no class fails the margin check. That case was
  seen to fail once, on a copy of the script given a cell listing without
  the SRAMs, and has no make target.

Open points
-----------

- 148 of the 1,000 worst endpoints lie beyond 150 ps on run 26 (median
  +8 ps, from -240 to +340 ps; 101 worse at the global route than
  extracted and 47 better), with the 0.5 ns transition limit at the
  global route. Where extraction is worse, the largest gaps are the
  command decoder's received column and queue tail and the quantizer
  scale code. Run 24 had 154 beyond, run 22, without the limit, 317
  (median -10 ps, from -503 to +768 ps), run 20 288, run 18 441, run 15
  389, run 14 413 and run 11 317.
- What is left is mostly pessimism of the estimate (101 of 148), which
  the net-by-net diagnosis of runs 14 and 22 puts on short nets. The
  paths of runs 24 and 26 were not compared net by net. The estimate joins each pin to the centre of its GCell (7.2 um) on the
  layer above the pin, and GCell centres to each other. A two-pin net
  whose pins are under 8 um apart but in neighbouring GCells reads 1.9 fF
  against 0.6 to 1.0 fF extracted, since it gains a whole GCell step, and
  two-pin nets over 64 um read 7% low. The Metal2 value at the global route
  (0.608 of the routed one) holds the total, not this spread. On run 22
  nets under 2 fF on the paths beyond 150 ps read a median 1.64 times
  their extraction, and nets over 10 fF 0.73 to 1.3 times it (10th to
  90th percentile), which no layer value carries. On run 10 each net's
  OpenRCX total, put in place of its estimate, brought all 1,000
  endpoints within 150 ps.
- Hold, the fast corner and the shift mode are not part of either check.
