Closing route of the frozen RTL
===============================

Run 07 missed setup at the slow corner by 0.372 ns and left slew,
capacitance and clock-slew misses, most of them made by an ECO whose
detailed route reworked nets over the whole block. This run rebuilds the
frozen RTL (commit 4a62bde) from synthesis with four changes to the flow:

- every stage estimates with sign-off's capacitance spread, 1.12 at the
  slow corner and 0.88 at the fast corner (``layer_rc_slow.tcl`` and
  ``layer_rc_fast.tcl``, flow of commit 133686c);
- the floorplan takes the frozen outline as numbers;
- leaf clusters of the clock tree span 100 um at most, against 200;
- the ECO stage routes locally, holds every other net and buffers what
  ``repair_design`` leaves (flow of commit c1da7fa), with the final
  stage's net rename of commit d5251f4 (see Net names).

The build ran with 8 threads from an empty build folder.

Stages
------

The flow's constraints leave ``scan_en`` free. The functional column is
``scripts/endpoint_slack.tcl`` on the same database with the functional
constraints that sign-off reads, at the slow corner with the spread.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, flow (ns)
     - setup WNS, func (ns)
     - hold (ns)
     - design area (um2)
     - note
   * - placement
     - +0.061
     - +0.746
     - 
     - 2,036,029
     - run 07: +0.149 flow
   * - clock tree
     - +0.002
     - +0.299
     - +0.082
     - 2,190,887
     - 664 hold buffers; insertion 2.228 ns, skew 0.694 ns at slow
       (placement estimate)
   * - global route, before repair
     - -1.360
     - 
     - -0.038
     - 
     - 
   * - global route
     - +0.144
     - +0.144
     - +0.144
     - 2,233,193
     - 2,483 hold buffers, no overflow
   * - detailed route
     - +0.047
     - +0.047
     - +0.091
     - 2,233,514
     - OpenRCX with the spread; no router violation after three antenna
       rounds; 3,786,133 um of wire

Every stage's worst functional endpoint is a ``quantiser_scale_code``
register behind the command port. The estimates now carry the spread, and
the detailed route met setup at slow with sign-off's capacitance where run
07 missed it by 0.443 ns before its ECO.

The tree came out with 0.694 ns of skew in the placement estimate, against
0.330 ns in run 07. A trial of the tree stage with clusters of 200 um gave
the same insertion (2.228 ns) and skew (0.697 ns), so the cluster size does
not cause it. The latest sink is the transpose SRAM's clock pin and the
earliest a coarse-array register.

ECO
---

The routed database, extracted with the spread, had 16 slew, capacitance
and fanout misses and met setup and hold. ``repair_design`` resized 2 cells
and added 8 buffers. Two nets stayed over their limits, an SRAM data pin
(``u_win1.u_macro/A_DIN[48]``, 0.60 ns against 0.60) and a driver at
0.31 pF against 0.30, and each got a ``buf_8`` beside its driver. 12 cells
changed in all.

The local route took four attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - what was held
     - outcome
   * - 1
     - every routed net but the 22 ECO nets, as FIXED copies
     - 11 shorts on Metal2 between the new buffers' nets and held nets
       beside clock gates (scan-enable and gate-enable nets), stuck from
       the fourth iteration. Releasing the five held nets that the markers
       named and routing again left 22.
   * - 2
     - as 1, with the 1,181 nets that have a pin within 10 um of a changed
       cell left free
     - no violation after five iterations; no held net changed. The
       antenna round that followed, with the nets beside its 9 diodes
       free, left 359 nets without wires and the stage stopped.
   * - 3
     - as 2, with plain antenna rounds after it in the same session
     - at least 194 nets without wires after three antenna rounds (the
       warning limit cut the list); the stage stopped.
   * - 4
     - as 2, then the antenna rounds in a session of their own
     - this run's ECO (below)

The detailed router keeps its own copy of the design between calls in one
session. Its parser keeps a net's routes from the previous call when the
database also has a wire for it, so a later call sees the held copies,
not the wires given back. We read this in the router's source, and it fits
all three failures: releasing nets between calls (attempt 1) and any route
after the local one (attempts 2 and 3). It is not proven beyond that. The local route is therefore the session's
only call, and the antenna rounds run in ``flow/eco_antennas.tcl``.

The fourth attempt's local route ended without a violation in five
iterations. Its report::

  ECO route: 22 free nets, 1181 nets beside the changed cells, 78283 held
  ECO route: 0 violations
  ECO route: held nets the router changed: 0
  ECO nets rerouted: 22, wire 9599.3 um before, 10686.7 um after
  ECO other nets changed: 43 clknet_split25153 clknet_0_coarse_array_clk_clone8 ...

.. list-table::
   :header-rows: 1

   * - item
     - run 07
     - this run
   * - cells added or resized
     - 22
     - 12
   * - nets rerouted for the ECO
     - 32, then a detailed route of the whole block that reworked about
       2,000 places
     - 22 ECO nets (9,599 um of wire before, 10,687 um after) and 43 of
       the 1,181 free nets beside them
   * - held nets changed
     - 
     - none of 78,283

10 of the 43 other nets are clock nets beside the changed cells (gated
clock roots and trunk nets), which the router moved aside for the new
pins. Holding the clock nets as well would keep the tree as built.

The antenna rounds that follow, in their own session, found 6 nets over
the rule, put 9 diodes on them and routed the block again; a second round
took one more net. They changed 884 nets in all, which is the part of
this ECO that is not local. After them the flow's view, extracted with
the spread, reads +0.041 ns setup and +0.089 ns hold, and two drivers
with more than 8 loads (``fanout29102/X`` with 12, ``wire23002/X`` with
11), on nets that carry antenna diodes.

Net names
---------

``insert_buffer`` in the ECO gave one new buffer and its output net the
same name (``eco_electrical29103``), which one Verilog module can't hold.
Sign-off's first run on this database stopped in gatesim, equiv, rtl,
structure, crossings, power and IR on that line of the netlist. The final
stage (``flow/final.tcl``) now renames every net that shares its name with
an instance (one here), and the GDS was written again. KLayout's
comparison of the two GDS files without properties finds the geometry
identical; only the net-name properties differ. DRC ran on the GDS before
the rename.

A ``make final-image`` with the default thread count rebuilt the early
stages with 4 threads while this run went on; they were rebuilt with 8
threads and came out with the same figures (placement 2,036,029 um2 and
+0.061 ns, clock tree 2,190,887 um2, +0.002 and +0.082 ns). The global
route, detailed route and ECO databases are those of the 8-thread build.

Sign-off
--------

Every check but DRC ran in one sign-off run on the final database and GDS
(``--only`` with the rest of the list, 8 cores, 15 minutes)::

  SIGNOFF PARTIAL me_transform (not signed off): 27 passed; open: clocks;
  not applicable: frozen, rebuilt, levels, faults; not run: drc, record

DRC ran in a run of its own (``--only drc``, 6 cores) on the GDS before
the net rename, whose geometry is the final GDS's::

  PASS  drc          3 of 3 items passed, 3620 s
  SIGNOFF PARTIAL me_transform (not signed off): 1 passed; not run: ...

The SRAMs are black boxes there and density is not checked. The two runs
together pass every check but clock slew at typical, which is on the
pending list. The runs were not recorded into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - item
     - run 07
     - this run
   * - setup, func, slow (worst)
     - -0.372 ns, 13 endpoints
     - +0.162 ns
   * - hold, worst corner
     - +0.115 ns at fast
     - +0.120 ns at fast
   * - slew, capacitance, fanout
     - 3 slew and 3 capacitance pins at slow
     - met
   * - clock slew at typical (limit 150 ps)
     - 159.4 ps on 10 pins
     - 160.4 ps on 3 pins
   * - static IR drop
     - 0.15%
     - 0.12%
   * - power (sign-off workload)
     - 77.1 mW
     - 77.3 mW
   * - RTL, equivalence, gate-level simulation, crossings, LVS, antenna,
       routing
     - pass
     - pass
   * - DRC, main and extra rules
     - pass
     - pass, 3 of 3 items in 3,620 s

Worst path of each mode and corner, from the sign-off timing reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - slack (ns)
     - from
     - to
   * - func
     - slow
     - setup
     - +0.162
     - ``cmd_valid``
     - ``quantiser_scale_code[3]``
   * - func
     - slow
     - hold
     - +0.403
     - ``u_coarse_array.b_tag[3]``
     - ``u_coarse_array.b_tag_data[3]``
   * - func
     - typical
     - setup
     - +2.008
     - ``cmd_valid``
     - ``quantiser_scale_code[3]``
   * - func
     - typical
     - hold
     - +0.231
     - ``u_coarse_array.b_tag[3]``
     - ``u_coarse_array.b_tag_data[3]``
   * - func
     - fast
     - setup
     - +2.849
     - ``req_ready``
     - ``u_fs_interface.u_request_fifo.u_read_gate.u_cell``
   * - func
     - fast
     - hold
     - +0.120
     - ``u_dct.front_block[2]``
     - ``u_pred.u_macro``
   * - shift
     - slow
     - setup
     - +3.809
     - ``core_rst_n``
     - ``u_dct.column_block[2]``
   * - shift
     - slow
     - hold
     - +0.404
     - ``u_coarse_array.b_tag[3]``
     - ``u_coarse_array.b_tag_data[3]``
   * - shift
     - typical
     - setup
     - +5.524
     - ``core_rst_n``
     - ``u_dct.column_block[2]``
   * - shift
     - typical
     - hold
     - +0.231
     - ``u_coarse_array.b_tag[3]``
     - ``u_coarse_array.b_tag_data[3]``
   * - shift
     - fast
     - setup
     - +6.512
     - ``core_rst_n``
     - ``pred_a_write_data[10]``
   * - shift
     - fast
     - hold
     - +0.120
     - ``u_dct.front_block[2]``
     - ``u_pred.u_macro``

The clock-slew miss sits on one leaf net,
``clknet_3_6__leaf_coarse_array_clk_clone3``: its ``sg13g2_buf_16`` stands
at (519.8, 684.2) um, two of its five sinks near (637, 682) um and three
near (645, 930) um. The clock-tree database already has it so, so neither
legalization nor the ECO moved it. The sinks of one clock-gate clone may
span 400 um (``flow/clock_gates.tcl``), and for this small gated tree the
tree builder made leaves across 260 um in spite of the 100 um cluster
limit. Clones of a smaller span, or leaves split after the tree, are the
next fix.

Own checks
----------

Each ran by its own command on the final database of this build, the clock
check on sign-off's extracted parasitics, and each failing case ran too
and failed as it must.

.. list-table::
   :header-rows: 1

   * - check
     - run 07
     - this run
   * - core_clk insertion / skew, slow
     - 2.105 / 0.492 ns
     - 2.127 / 0.507 ns, pass
   * - core_clk insertion / skew, fast
     - 1.047 / 0.316 ns
     - 0.990 / 0.265 ns, pass
   * - fs_clk insertion / skew, slow
     - 1.233 / 0.106 ns
     - 1.248 / 0.111 ns
   * - idle power against full load
     - 13.2%
     - 13.4% (10.63 against 79.23 mW, typical, global-route parasitics),
       pass
   * - gated flops
     - 95.4%
     - 95.4% (9,463 of 9,918), pass
   * - cell lists
     - pass
     - pass
   * - scan flush, 8 chains
     - pass
     - pass
   * - four-state reset run
     - pass
     - pass
   * - views (LEF, models at slow and fast)
     - 
     - pass, every figure within 20 ps
   * - layer RC against OpenRCX
     - +3.3, -0.2, -4.2, -3.3%
     - +3.2, -0.1, **-5.2**, -3.1% (Metal2 to Metal5), fail on Metal4
   * - 1,000 worst endpoints, global route against extracted, slow with
       the spread
     - 248 beyond 150 ps, median +8 ps
     - **298 beyond**, median +23 ps, from -709 to +893 ps, fail
   * - stage margins
     - 3.87 / 2.76 / 2.05 / 1.86 ns
     - derived 3.33 / 1.60 / 1.73 / 1.83 ns; no endpoint that met a
       margin fails

The endpoints furthest from extraction are the enables of the coarse
array's clock gates (``u_coarse_array.u_gate_array.u_cell*/GATE``), about
0.7 ns better at the global route than extracted. The largest stage
optimism sits on the same kind of endpoint, the refine gate clones
(``u_gate_refine.u_cell_clone12/GATE``, 1.78 ns from the detailed route
to the end); the gated clock nets of these clones were among the nets the
ECO moved aside, which may be the cause, not yet shown. At placement it is an
SRAM address (``u_win0.u_macro/A_ADDR[0]``, 3.28 ns), where hold buffers
go in after that stage. Holding clock nets in the ECO and timing the gate
enables with their clock arrival in the estimates are the next fixes.

On ``u_coarse_array.u_gate_array.u_cell_clone2/GATE`` (global route
+0.750 ns, extracted +0.041 ns, both at slow with the spread) the clock
paths agree within 40 ps a stage. The data path loses 0.63 ns, most of it
on two stages: ``place19720/X`` (``sg13g2_buf_1``) takes 0.932 ns in the
global-route estimate and 1.184 ns extracted, and the ``nand3_1`` behind it
0.651 and 0.807 ns. The rest comes in 10 to 40 ps a stage along a chain of
repair buffers. Weak drivers on long nets are where the estimate is
furthest off, which fits the Metal4 figure above.

The margin table in the flow set-up document is now this run's. It has
not yet been tested on a second run.

One sign-off run
----------------

The whole list then ran again in one sign-off run on the final database
and GDS (12 cores, 56 minutes, ``--record``)::

  PASS  drc          3 of 3 items passed, 3329 s
  SIGNOFF OPEN me_transform (not signed off): 28 passed; open: clocks;
  not applicable: frozen, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``. It ran by the command itself,
not through ``make signoff``, because a ``make`` target would first have
rebuilt the stages whose hash files the four-thread rebuild had touched.
