Release build with local antenna rounds
=======================================

Run 14 routed the whole block again for each antenna round of the ECO:
two rounds for one violating net changed 833 nets and took 21 minutes.
This run is a clean build of commit cc43e70, in which each antenna round
runs in a session of its own and routes only the nets that get diodes,
with the nets beside the diodes free and every other net held, as the
ECO's own route does. It is built from a fresh clone with an empty build
folder, 8 threads, followed by ``make signoff`` and ``make views``, and
replaces run 14 as the release build.

The rest of the flow is that of run 14. The two clock-buffer copy blocks
of ``flow/cts.tcl`` became one proc; from run 14's placed database the
clock-tree stage writes the same DEF as before.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS, flow (ns)
     - hold (ns)
     - design area (um2)
     - note
   * - synthesis
     - 1 min 29 s
     -
     -
     -
     -
   * - floorplan, grid, global placement
     - 3 min 28 s
     -
     -
     -
     - scan stitched
   * - placement
     - 1 min 1 s
     - +0.061
     -
     - 2,036,029
     - as run 14
   * - clock tree
     - 2 min 2 s
     - +0.001
     - +0.078
     - 2,197,901
     - 99 leaf copies, 21 driver copies, 799 hold buffers, as run 14
   * - global route
     - 15 min 14 s
     - +0.122
     - +0.144
     - 2,238,259
     - no overflow, 2,361 hold buffers, as run 14
   * - detailed route
     - 37 min 44 s
     - +0.109 extracted
     - +0.093 extracted
     - 2,238,754
     - 0 violations
   * - ECO
     - 11 min 56 s
     -
     -
     - 2,238,983
     - extraction, repair and local route
   * - antenna rounds
     - 10 min 41 s
     -
     -
     - 2,238,994
     - one round and one check
   * - extraction, fill, GDS
     - 1 min 46 s
     - +0.110
     - +0.093
     -
     -

The build took 1 h 25 min from the clean clone to GDS (run 14: 1 h 31 min).

The databases of this run and of run 14 write the same DEF at every stage
up to the global route. The synthesized netlists differ in the names of two
buffered nets in the DCT and IDCT, which the floorplan stage no longer
shows. The detailed routes then differ from the first pass on (3,800,943
against 3,800,880 um), and the ECO of this run differs from that of run 14.
A second detailed route of this run's own global-route database, at 8
threads, repeated it pass for pass (3,800,943 um, 501,012 vias and 21,302
violations after the first pass, 3,782,520 um and no violation at the end,
then 34 antenna violations found); it was stopped in its antenna round. The router therefore repeats on
one database, and the two builds' databases differ in something that DEF
does not show, which starts with the synthesized netlist.

ECO
---

The extracted route had 12 slew, capacitance or fanout misses. The ECO
buffered 4 nets and changed 23 cells, then routed locally::

  ECO route: 40 free nets, 1704 nets beside the changed cells, 77825 held
  ECO route: 0 violations
  ECO route: held nets the router changed: 0
  ECO nets rerouted: 40, wire 16919.7 um before, 19102.7 um after
  ECO other nets changed: 67 clknet_split25039 clknet_0_refine_clk_clone16 ...

Antenna rounds
--------------

One round found two violating nets, gave them 2 diodes and routed them
again; the second session found none::

  ECO antennas: 2 diodes on 2 nets
  ECO route: 2 free nets, 228 nets beside the changed cells, 79339 held
  ECO route: 0 violations
  ECO route: held nets the router changed: 0
  ECO antenna nets rerouted: 2, wire 2285.0 um before, 2270.8 um after
  ECO antenna round, other nets changed: 7 net21990 _026554_ clknet_0_dct_clk ...
  ECO antennas: none

.. list-table::
   :header-rows: 1

   * - antenna rounds
     - run 14, whole block routed
     - this run, local
   * - rounds
     - 2
     - 1, and one session that found none
   * - diodes
     - 4, then 1
     - 2
   * - nets changed beside the diode nets
     - 833
     - 7 (five of them clock trunks over the diodes)
   * - time
     - 21 min
     - 10 min 41 s

On run 14's own ECO database the same round put 4 diodes on its one
violating net and changed 16 other nets.

Sign-off
--------

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran
the command on this build, at the build's own commit, with the lock
compared::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  antenna      1 of 1 items passed, 82 s
  PASS  electrical   19 of 19 items passed, 168 s
  PASS  slack        42 of 42 items passed, 180 s
  PASS  clocks       16 of 16 items passed, 289 s
  PASS  lvs          14 of 14 items passed, 1238 s
  PASS  drc          3 of 3 items passed, 3821 s
  SIGNOFF PASS me_transform: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` then ran every own check and ended with an error,
because the endpoint correlation fails (below). The views were written
within it for their check, and ``make views`` found them current. The
sign-off figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - item
     - run 14
     - this run
   * - setup, func, slow (worst)
     - +0.246 ns
     - +0.304 ns
   * - hold, worst corner
     - +0.132 ns at fast
     - +0.108 ns at fast
   * - clock slew at typical (limit 150 ps)
     - 122.0 ps
     - 121.4 ps
   * - core_clk skew, sign-off figure
     - 0.582 ns
     - 0.593 ns
   * - slew, capacitance, fanout
     - met
     - met
   * - static IR drop
     - 0.11%
     - 0.11%
   * - power (sign-off workload)
     - 78.6 mW
     - 78.6 mW
   * - DRC, main and extra rules
     - pass, 3,740 s
     - pass, 3,821 s
   * - verdict
     - PASS
     - PASS

Worst path of each mode and corner, from sign-off's setup and hold
reports (recovery and removal included):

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
     - +0.304
     - ``u_coarse_array.array_step[1]``
     - ``u_coarse_array.u_gate_array.u_cell_clone1/GATE``
   * - func
     - slow
     - hold
     - +0.404
     - ``cur_a_write_data[5]``
     - ``u_cur.u_macro/A_DIN[5]``
   * - func
     - typical
     - setup
     - +2.103
     - ``cmd_valid``
     - ``quantiser_scale_code[3]``
   * - func
     - typical
     - hold
     - +0.221
     - ``u_dct.u_row_engine.product_tag[1]``
     - ``u_dct.row_result_tag[1]``
   * - func
     - fast
     - setup
     - +2.861
     - ``fill_valid``
     - ``u_fs_interface.u_fill_data_gate.u_cell/GATE``
   * - func
     - fast
     - hold
     - +0.108
     - ``u_dct.u_row_engine.product_tag[1]``
     - ``u_dct.row_result_tag[1]``
   * - shift
     - slow
     - setup
     - +3.591
     - ``core_rst_n``
     - ``u_dct.column_block[2]/RESET_B`` (recovery)
   * - shift
     - slow
     - hold
     - +0.404
     - ``cur_a_write_data[5]``
     - ``u_cur.u_macro/A_DIN[5]``
   * - shift
     - typical
     - setup
     - +5.410
     - ``core_rst_n``
     - ``u_dct.column_block[2]/RESET_B`` (recovery)
   * - shift
     - typical
     - hold
     - +0.221
     - ``u_dct.u_row_engine.product_tag[1]``
     - ``u_dct.row_result_tag[1]``
   * - shift
     - fast
     - setup
     - +6.461
     - ``core_rst_n``
     - ``u_dct.column_block[2]/RESET_B`` (recovery)
   * - shift
     - fast
     - hold
     - +0.108
     - ``u_dct.u_row_engine.product_tag[1]``
     - ``u_dct.row_result_tag[1]``

Own checks
----------

Each ran in ``make signoff`` on the final database of this build, the
clock check on sign-off's extracted parasitics. Every failing case ran and
failed as it must.

.. list-table::
   :header-rows: 1

   * - check
     - run 14
     - this run
   * - core_clk insertion / skew, slow
     - 2.214 / 0.582 ns
     - 2.214 / 0.593 ns, pass
   * - core_clk insertion / skew, fast
     - 1.045 / 0.307 ns
     - 1.042 / 0.314 ns
   * - fs_clk insertion / skew, slow
     - 1.256 / 0.126 ns
     - 1.250 / 0.122 ns
   * - idle power against full load
     - 13.5%
     - 13.5% (10.89 against 80.81 mW, typical, global-route parasitics),
       pass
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
     - pass, largest difference 4 ps
     - pass, largest difference 3 ps (tolerance 20 ps)
   * - layer RC against OpenRCX (Metal2 to Metal5)
     - +3.3, -0.1, -4.7, -1.9%
     - +3.3, -0.1, -4.8, -2.6%, pass
   * - 1,000 worst endpoints, global route against extracted
     - **413 beyond**, median +35 ps
     - **389 beyond 150 ps**, median +37 ps, from -774 to +367 ps, fail
   * - stage margins
     - table of runs 10 and 11, pass
     - same table, pass

core_clk skew passes by 7 ps, against 18 ps on run 14, with the same tree
and a different route. The latest sink is still ``dec_a_write``.

The stage-margin check::

  placement       build/me_transform/5_place.odb   22209   0.746   3.271   2.609   3.33   3.35  19178   0
  clock tree      build/me_transform/6_cts.odb     22209   0.309   1.806   1.806   1.86   1.92  21270   0
  global route    build/me_transform/7_grt.odb     22209   0.122   1.505   0.911   1.56   1.73  21269   0
  detailed route  build/me_transform/8_route.odb   22209   0.109   1.479   1.048   1.53   1.83  21252   0
  STAGE MARGINS PASS

Endpoint correlation
--------------------

::

  u_gate_window_fill.u_cell_clone4/GATE: global route 1.701 ns, extracted 0.927 ns
  u_gate_window_fill.u_cell_clone1/GATE: global route 1.727 ns, extracted 0.963 ns
  u_coarse_array.g_fixed[1].u_gate_cur.u_cell/GATE: global route 1.587 ns, extracted 0.969 ns
  FAIL 389 of the 1000 endpoints differ from extraction by more than 150 ps

The global route is that of run 14, and the gaps sit on the same
endpoints: 275 read worse at the global route by more than 150 ps and 114
better. The diagnosis on run 14's databases (its record) and the
transition-limit trial (run 16) hold for this build too. The target stays
pending with this run's figure.

Not run
-------

``signoff run --release`` was not run, since the endpoint correlation
fails. The full-size picture run was not repeated (the RTL is that of
runs/09). Why synthesis named two nets differently in the two builds was
not found.
