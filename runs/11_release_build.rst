Release build
=============

Run 10 missed one sign-off item, clock slew at typical (160.4 ps against
150 on three coarse-array register clock pins). This run is a clean build
of the frozen RTL with the fix, from a fresh clone with an empty build
folder, followed by ``make signoff`` and ``make views``. It is the release
build of 1.0.

The flow differs from run 10 in two places (commit 0516712):

- After the tree is built, registers and gates more than 150 um from their
  leaf buffer get a buffer amid each group of them, at most 8 loads within
  100 um (``flow/cts.tcl``, far leaf loads). SRAM clock pins stay on their
  leaf.
- The ECO gives its buffers and their output nets distinct names, so the
  final stage no longer has to rename a net.

Cause of the clock-slew miss
----------------------------

In run 10 the three failing pins hung on
``clknet_3_6__leaf_coarse_array_clk_clone3``, 373 um from their buffer. Its
neighbours were close behind: sign-off's typical corner had 7 register
clock pins over 140 ps, each on a leaf of a small gated tree whose far
registers stood 270 to 610 um from the leaf buffer. The gate cloning stops
splitting below 32 loads whatever their span, and for such a gated tree
the tree builder made leaves of five or six sinks spread over several
hundred um. On run 10's placement 88 leaves had 263 sinks beyond 150 um.

The placement estimate does not see the miss: it gives the same pins less
than 100 ps at the slow corner, so the fix is geometric, not driven by
estimated slew. The buffers go in before timing repair, so hold repair of
the tree stage sees them. On this build 70 leaves got 99 buffers
(``sg13g2_buf_8``).

Stages
------

Every stage ran with 8 threads. Placement came out identical to run 10
(2,036,029 um2, +0.061 ns).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS, flow (ns)
     - hold (ns)
     - design area (um2)
     - note
   * - synthesis
     - 1 min 16 s
     - 
     - 
     - 
     - 
   * - floorplan, grid, global placement
     - 3 min 22 s
     - 
     - 
     - 
     - scan stitched
   * - placement
     - 1 min 4 s
     - +0.061
     - 
     - 2,036,029
     - as run 10
   * - clock tree
     - 2 min 39 s
     - +0.006
     - +0.085
     - 2,193,924
     - 99 far-leaf buffers, 685 hold buffers (run 10: 664)
   * - global route
     - 13 min 21 s
     - +0.080
     - +0.145
     - 2,235,721
     - 2,450 hold buffers, no overflow
   * - detailed route
     - 38 min 0 s
     - +0.096
     - +0.080
     - 2,236,036
     - extracted with the spread; 3,787,857 um of wire, no violation
   * - ECO, extraction and antenna rounds
     - 28 min 54 s
     - +0.108
     - +0.085
     - 2,236,205
     - see ECO
   * - fill, final database, GDS
     - 19 s
     - 
     - 
     - 
     - no net renamed

The build took 1 h 29 min from the clean clone to GDS.

ECO
---

The routed database, extracted with the spread, had three slew or
capacitance misses. ``repair_design`` and the buffers at the drivers
changed 13 cells. The local route::

  ECO route: 25 free nets, 1148 nets beside the changed cells, 78423 held
  ECO route: 0 violations
  ECO route: held nets the router changed: 0
  ECO nets rerouted: 25, wire 11340.3 um before, 12446.9 um after
  ECO other nets changed: 27 clknet_0_refine_clk_clone24 net22525 ...

The antenna rounds that follow in their own session took two rounds (3,
then 1 net over the rule) and changed 859 nets, as in run 10.

Sign-off
--------

``make signoff`` ran the command with 12 jobs and ``--record``, then every
own check. The first run, at commit 0516712 from the fresh clone, ended::

  FAIL  clocks       16 of 17 items passed, 223 s
          fail pending/slew/*: nothing fails under the pending row me_transform:clocks:slew/*: remove the row
  PASS  drc          3 of 3 items passed, 3993 s
  SIGNOFF FAIL me_transform (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone sat outside the project's folder, so the lock was not compared
there. Its own checks were stopped. Commit 6cb1b3b removed the pending
row, and ``make signoff`` ran again on the same build from a checkout at
that commit whose build folder is a link to the release build's. No stage
was rebuilt, and every figure came out as in the first run::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  clocks       16 of 16 items passed, 310 s
  PASS  drc          3 of 3 items passed, 3875 s
  SIGNOFF PASS me_transform: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` then ended with an error, because three own checks fail
(below). ``make views`` wrote every view. The sign-off figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - item
     - run 10
     - this run
   * - setup, func, slow (worst)
     - +0.162 ns
     - +0.249 ns
   * - hold, worst corner
     - +0.120 ns at fast
     - +0.122 ns at fast
   * - clock slew at typical (limit 150 ps)
     - 160.4 ps on 3 pins
     - 146.3 ps, no pin over
   * - slew, capacitance, fanout
     - met
     - met
   * - static IR drop
     - 0.12%
     - 0.12%
   * - power (sign-off workload)
     - 77.3 mW
     - 78.0 mW
   * - DRC, main and extra rules
     - pass, 3,329 s
     - pass, 3,875 s
   * - verdict
     - OPEN (clock slew)
     - PASS

Worst path of each mode and corner, from the sign-off slack items:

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
     - +0.249
     - ``u_coarse_array.g_pe[0].drain_out[0]``
     - ``u_coarse_array.best_sad[7]``
   * - func
     - slow
     - hold
     - +0.422
     - ``u_win0.write_data[23]``
     - ``u_win0.u_macro/A_DIN[23]``
   * - func
     - typical
     - setup
     - +2.070
     - ``cmd_valid``
     - ``quantiser_scale_code[3]``
   * - func
     - typical
     - hold
     - +0.251
     - ``u_refine.prediction[4]``
     - ``u_refine.prediction[2]/SCD``
   * - func
     - fast
     - setup
     - +2.866
     - ``req_ready``
     - ``u_fs_interface.u_request_fifo.u_read_gate.u_cell/GATE``
   * - func
     - fast
     - hold
     - +0.122
     - ``u_dct.front_row[2]``
     - ``u_cur.u_macro/A_ADDR[3]``
   * - shift
     - slow
     - setup
     - +5.515
     - ``u_fs_interface.u_recon_fifo.g_entry[4].word[8]``
     - ``u_fs_interface.recon_word[8]``
   * - shift
     - slow
     - hold
     - +0.422
     - ``u_win0.write_data[23]``
     - ``u_win0.u_macro/A_DIN[23]``
   * - shift
     - typical
     - setup
     - +6.495
     - ``core_rst_n``
     - ``u_fs_interface.u_core_active_sync.stage1``
   * - shift
     - typical
     - hold
     - +0.251
     - ``u_refine.prediction[4]``
     - ``u_refine.prediction[2]/SCD``
   * - shift
     - fast
     - setup
     - +7.022
     - ``core_rst_n``
     - ``u_fs_interface.u_core_active_sync.stage1``
   * - shift
     - fast
     - hold
     - +0.122
     - ``u_dct.front_row[2]``
     - ``u_cur.u_macro/A_ADDR[3]``

Own checks
----------

Each ran in ``make signoff`` on the final database of this build, the
clock check on sign-off's extracted parasitics. Every failing case ran and
failed as it must.

.. list-table::
   :header-rows: 1

   * - check
     - run 10
     - this run
   * - core_clk insertion / skew, slow
     - 2.127 / 0.507 ns
     - 2.227 / **0.603** ns, fail
   * - core_clk insertion / skew, fast
     - 0.990 / 0.265 ns
     - 1.041 / 0.316 ns
   * - fs_clk insertion / skew, slow
     - 1.248 / 0.111 ns
     - 1.253 / 0.117 ns
   * - idle power against full load
     - 13.4%
     - 13.5%, pass
   * - gated flops
     - 95.4%
     - 95.4% (9,463 of 9,918), pass
   * - cell lists
     - pass
     - pass
   * - scan flush, 8 chains
     - pass
     - pass (1,240 flops in chains 0 to 4, 1,239 in 5 to 7)
   * - four-state reset run
     - pass
     - pass
   * - views (LEF, models at slow and fast)
     - pass
     - pass, largest difference 3 ps (tolerance 20 ps)
   * - layer RC against OpenRCX (Metal2 to Metal5)
     - +3.2, -0.1, -5.2, -3.1%, fail
     - +3.3, -0.2, -4.9, -1.7%, pass
   * - 1,000 worst endpoints, global route against extracted
     - 298 beyond 150 ps, median +23 ps
     - **317 beyond**, median -5 ps, from -439 to +485 ps, fail
   * - stage margins, table of run 10
     - derived there
     - **fail** at placement and clock tree

The clock check::

  core_clk   slow     9179    13   1.625   1.851     2.227   0.603  chroma_data[12]$_DFFE_PP_/CLK
  FAIL core_clk skew 0.603 ns at the slow corner, from u_coarse_array.b_data[18]$_DFF_P_/CLK to chroma_data[12]$_DFFE_PP_/CLK

The latest sink, ``chroma_data[12]``, hangs on a far-leaf buffer
(``clknet_far25273``, three loads) that stands 497 um from its leaf buffer
in the window-fill gated tree, whose branch the tree builder had already
delayed to balance it. The earliest, ``u_coarse_array.b_data[18]``, is as
in run 10 (1.625 ns). The far-leaf buffers go in after the tree is
balanced, so their delay, about 0.1 ns at the slow corner, adds to the
branches they sit on. Inserting them where the tree builder can balance
them, or leaving out the branches that are already the latest, is the next
fix; it was not tried in this session. In the placement estimate of the
tree stage the far-leaf buffers took core_clk skew at slow from 0.694 ns
(run 10) to 0.726 ns. One probe of the placement and tree stages alone,
with gate clones split to 400 um whatever their load count (165 clones
against 120, 72 far-leaf buffers against 99), read 0.768 ns there, so
smaller clones are not the fix either.

The stage-margin check, with the table derived on run 10::

  placement       build/me_transform/5_place.odb   22209   0.746   3.294   2.757   3.35   3.33  19230   0
  FAIL the table's placement margin of 3.33 ns is below this run's 3.35 ns (optimism 3.294 ns at u_win0.u_macro/A_ADDR[0], guard 0.050 ns)
  clock tree      build/me_transform/6_cts.odb     22209   0.301   1.867   1.857   1.92   1.60  21528   0
  FAIL the table's clock tree margin of 1.60 ns is below this run's 1.92 ns (optimism 1.867 ns at u_wqm.u_macro/A_ADDR[4], guard 0.050 ns)
  global route    build/me_transform/7_grt.odb     22209   0.080   0.628   0.439   0.68   1.73  21282   0
  detailed route  build/me_transform/8_route.odb   22209   0.097   0.670   0.031   0.73   1.83  21206   0

No endpoint that met a stage's margin failed after extraction, but the
table's placement and clock-tree margins are below this run's optimism.
Both are SRAM address pins, which take hold buffers in later stages (685
at the tree, 2,450 at the global route), so their setup slack before those
stages says little about the end. The global-route and detailed-route
margins hold with room (0.68 and 0.73 ns needed against 1.73 and 1.83).

Not run
-------

``signoff run --release`` was not run, since three own checks fail. The
full-size picture run was not repeated (the RTL is that of runs/09).
