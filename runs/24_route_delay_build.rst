Release build with route delays in the clock tree
=================================================

This run builds release 1.5. Release 1.4 (run 22) missed core_clk skew at
the slow corner (0.613 ns against 0.6) and left 317 of the 1,000 worst
global-route endpoints beyond 150 ps of extracted slack, against 288 on
run 20. The RTL and constraints are those of release 1.4. The clock tree,
the global route and the ECO changed, and the build ran once from
synthesis, with the ECO stage run again on its routed database as the
ECO changed.

Diagnosis of core_clk skew
--------------------------

A fresh clone of 81f52bd built again at 8 threads reproduced run 22 to
the last digit (skew 0.613 ns at slow, 317 endpoints beyond). The flow's
own extraction of the ECO database (``9_eco_slow.spef`` and
``9_eco_fast.spef``) gives the same clock figures as sign-off's. The
latest sink, ``u_coarse_array.g_pe[3].u_pe.accumulator[13]``, read as
follows at each stage (midpoint latency at slow, ns)::

  clock tree, placement estimate   1.865   (mean of the tree 1.859)
  global route estimate            2.331
  extracted                        2.269

The mean of the tree moved from 1.859 to 1.875 ns and the earliest sink
from 1.643 to 1.657 ns. The latest sink's branch is the gated tree
of the coarse array's gate clone 7, which sits at (588, 679) um, just
south of the decimated-window SRAM (``u_dec``, 165 to 851 um by 696 to
915 um), while part of its registers lie north of it, up to y = 992 um.
The SRAM blocks Metal2 to Metal4, and Metal5 runs east-west, so a net
between the two sides has no vertical layer over the SRAM and routes
around its east or west end. Three levels of that tree cross it in
series (the root net, a feed and a split net, and three leaves), and the
global route gave them 2.4 to 4.2 times the wire capacitance of the placement
estimate::

  net                                              placement   global route (pF)
  clknet_0_u_coarse_array.array_clk_clone7           0.053      0.218
  clknet_feed_3                                      0.044      0.187
  clknet_4_14__leaf_u_coarse_array.array_clk_clone7  0.054      0.202
  clknet_4_9__leaf_u_coarse_array.array_clk_clone7   0.077      0.186
  clknet_4_15__leaf_u_coarse_array.array_clk_clone7  0.051      0.170
  clknet_split24878                                  0.045      0.168

The tree adjustment in ``flow/cts.tcl`` trimmed the branches on the
placement estimate, on which this branch was 0.2 ns early. It put two
buffers between the gate and the tree's root buffer (0.133 and 0.090 ns),
and the route then made the branch the latest of the tree.

Run 20 was rebuilt from commit cf82807 to the global route at 8 threads
for comparison; it gave the same skew estimate at the global route as
its record (0.406 ns). It had 11 clock nets from south to north of the
SRAM, and run 22 had 18, six of them in clone 7's tree, three in series
on one path. The layer values moved the clock wire of the
placement estimate by about 1% (0.1683 to 0.1702 fF/um for Metal3 to
Metal5 at slow) and the signal wire by up to 5% (Metal4), and through the
timing-driven placement and the repairs they gave a different placement
and tree, in which that clone's registers straddle the SRAM. The flow had
no view of the detour at the stage where it balances the tree.

Diagnosis of the endpoint correlation
-------------------------------------

On the rebuilt run 22, the global-route side of
``scripts/rc_correlation.py`` was timed again with release 1.3's layer
values. The same databases then give 326 endpoints beyond 150 ps (138
worse at extraction, 188 better), against 317 with release 1.4's values,
so the new values did not raise the count. It moved with the new
placement and route.

For the 317 endpoints beyond, the worst path at the global route and at
extraction starts at the same register for 302. The data path carries
the larger part of the gap for 280 of them (median 0.22 ns either way),
the launch clock for 36 and the capture clock for one. Over
the 1,406 nets on those paths, 1,250 are driven by size-1 cells. The
estimate over extraction, by the net's extracted wire capacitance::

  wire (pF)        nets   median   10th to 90th percentile
  below 0.002       684    1.64     0.81 to 3.15
  0.002 to 0.005    363    1.14     0.79 to 1.75
  0.005 to 0.010    129    1.01     0.77 to 1.35
  0.010 to 0.020    115    0.93     0.73 to 1.25
  0.020 to 0.050     75    0.90     0.74 to 1.18
  over 0.050         40    0.97     0.78 to 1.32

This is the spread found on runs 14 and 15: short nets across a GCell
edge read high, long nets spread with their coupling, and a size-1
driver turns a long net's error into up to 0.5 ns (the largest gap,
``u_coarse_array.pass_ref``, -503 ps over fourteen gates of size 1 and 2
with nets of up to 0.075 pF). The limit that run 16 tried, 0.5 ns of
transition at the global route, repairs exactly those drivers.

Clock tree trials
-----------------

Both trials started from the rebuilt run 22's placement and ran the clock
tree and the global route at 8 threads in scratch folders.

- Trimming on the global route itself: the design was routed before the
  branch adjustment, and each buffer taken out or put in was routed again
  incrementally before the arrivals were read. The resizer's buffer
  insertion stopped with ``[ERROR EST-0104] inconsistent parasitics
  state`` inside an incremental route, so the early buffers were made
  with OpenDB instead. The stage took about 25 minutes, against 4, and
  the global-route estimate of core_clk skew at slow came to 0.514 ns.
- Route delays (taken into the flow): the design is routed once, and each
  clock pin keeps the difference between its arrival on that route and on
  the placement estimate. The branches are trimmed as before on the
  placement estimate plus that difference. The stage took 4 minutes, and
  the estimate came to 0.459 ns at slow and 0.305 ns at fast, against
  0.656 and 0.434 ns from the same placement without it. Setup at the
  global route rose from +0.034 to +0.063 ns.

Changes
-------

- ``flow/cts.tcl`` routes the design once before it trims the branches
  and adds each clock pin's route delay to the placement estimate that
  the trimming reads (commit 135f199). The routing-layer settings moved
  to ``flow/routing_layers.tcl``, which the clock tree and the global
  route both read.
- ``flow/global_route.tcl`` holds every transition to 0.5 ns in its
  electrical repair (commit 93cc41e). This is run 16's trial, now in the
  flow. The constraints that sign-off reads are unchanged.
- ``flow/eco.tcl`` copies clock leaves across an SRAM and runs in two
  passes (commits a03bebf to 2117fbf, below).

Build
-----

A fresh clone of commit 135f199 built at 8 threads from synthesis to the
clock tree. The global route was then stopped, the transition limit
committed (93cc41e), and the same folder continued at 8 threads from the
global route, whose inputs alone had changed. Stage times on this host::

  synthesis to placement   about 5 min
  clock tree               245 s
  global route            2227 s  (the transition repair alone about 30 min)
  detailed route          2013 s
  ECO, final, GDS          590 s

The global route resized 2,224 cells and added 3,076 buffers (3,119 slew
violations against 0.5 ns) and 97 hold buffers; area rose from 2,185,585
to 2,232,161 um2 with the SRAMs, and setup at the global route from
+0.034 to +0.646 ns. The route ended with no violation.

On the flow's own extraction of this first ECO database, core_clk skew
was 0.513 ns at slow and 0.278 ns at fast, and 154 endpoints lay beyond
150 ps. Sign-off ran on it and stopped on one check, after 26 of its 27
finished checks had passed (DRC was still running and was stopped)::

  FAIL  clocks       14 of 16 items passed, 201 s
        fail slew/func/typ_1p20V_25C: 159.93 ps (at most 150), u_coarse_array.g_pe[3].u_pe.accumulator[13]$_SDFF_PP0_/CLK; 9 of 9919 pins over

The nine registers sit north of ``u_dec`` on two leaves of clone 7's tree
whose buffers stand south of it (156 to 161 ps at typical, 198 to 200 ps
at slow), the same detour as above. Release 1.4 had 143.1 ps there.

ECO
---

``flow/eco.tcl`` now moves the registers across an SRAM from their leaf
buffer to a copy of that buffer amid them, where they see more than
150 ps at slow, and gives a feed that passes 8 loads copies of its own
driver. Four versions ran on the same routed database, each about 10
minutes, each judged with the flow's extraction before sign-off:

.. list-table::
   :header-rows: 1

   * - ECO
     - leaf copies
     - core_clk skew, slow (ns)
     - worst clock slew, typical (ps)
     - hold, fast, flow (ns)
   * - none (first sign-off)
     - 0
     - 0.513
     - 161
     - +0.041
   * - every leaf across an SRAM (a03bebf, 8a838d8)
     - 11, a ``buf_4`` from the fanout repair in a feed
     - 0.776
     - 93
     - n/a
   * - the same with feed copies (03d8601)
     - 11
     - 0.602 (transpose SRAM registers latest)
     - 93
     - -0.068
   * - leaves over 150 ps at slow (4100903)
     - 3
     - 0.534
     - 93
     - -0.110
   * - the same, ECO in two passes (2117fbf, release)
     - 3, and 16 hold buffers in the second pass
     - 0.532
     - 93
     - +0.041

Sign-off
--------

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` and
``make views NUM_THREADS=8`` ran on the build after the two-pass ECO::

  PASS  clocks       16 of 16 items passed, 210 s
  PASS  slack        42 of 42 items passed, 119 s
  PASS  drc          3 of 3 items passed, 2897 s
  SIGNOFF PASS me_transform: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` exited 2, because two own checks failed::

  Metal2       1317.2     0.1487     195.85     194.49     0.1477   32.4%     +0.7%
  Metal3       1868.9     0.1658     309.79     314.52     0.1683   52.4%     -1.5%
  Metal4        363.2     0.1271      46.15      46.71     0.1286    7.8%     -1.2%
  Metal5        283.8     0.1631      46.29      44.84     0.1580    7.5%     +3.2%
  difference: least -197 ps, median -3 ps, most +313 ps
  FAIL 154 of the 1000 endpoints differ from extraction by more than 150 ps
  core_clk   slow     9180    13   1.638   1.877     2.170   0.532  u_coarse_array.g_pe[2].drain_in[5]$_DFF_P_/CLK
  core_clk   fast     9180    13   0.739   0.846     1.107   0.368  u_coarse_array.g_pe[2].drain_in[5]$_DFF_P_/CLK
  detailed route  build/me_transform/8_route.odb  22230  0.536  0.646  0.055  0.70  0.15  22230  0
  FAIL the table's detailed route margin of 0.15 ns is below this run's 0.70 ns (optimism 0.646 ns at u_pred.u_macro/A_DIN[1], guard 0.050 ns)

The stage-margin miss is new. No endpoint that met its stage's margin
fails at any stage (19,777, 21,249, 22,211 and 22,230 met, none failed),
but the ECO's second pass costs ``u_pred.u_macro/A_DIN[1]`` 0.646 ns of
setup between the detailed route and the final database, from the hold
buffers it adds at SRAM inputs. The margin table was not derived again
on this run. The gated-flop share (95.4%), cell lists, scan flush, the
four-state reset check, idle power (13.9%, 11.08 against 79.52 mW) and
the views check passed, each with its failing case.

Figures before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - run 22
     - run 24
   * - core_clk skew, slow / fast (ns)
     - 0.613 / 0.362
     - 0.532 / 0.368
   * - core_clk insertion, slow / fast (ns)
     - 2.269 / 1.100
     - 2.170 / 1.107
   * - clock slew at typical (ps)
     - 143.1
     - under 94 (flow's extraction), check passed
   * - endpoints beyond 150 ps
     - 317
     - 154
   * - layer RC, Metal2 / Metal3 / Metal4 / Metal5
     - +1.1 / -0.4 / -0.6 / +2.6%
     - +0.7 / -1.5 / -1.2 / +3.2%
   * - setup, slow, extracted (ns)
     - +0.258
     - +0.580
   * - hold, fast (ns)
     - +0.043
     - +0.063
   * - static IR drop, VDD / VSS
     - 0.131 / 0.109%
     - 0.128 / 0.107%
   * - idle against full load
     - 13.9%
     - 13.9%
   * - standard-cell area (um2)
     - 1,323,677
     - 1,370,732
   * - hold buffers
     - 556
     - 597
