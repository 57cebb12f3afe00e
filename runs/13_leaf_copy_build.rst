Leaf-copy build, stopped after the route
========================================

The release build (run 11) missed core_clk skew at the slow corner by
3 ps (0.603 ns against 0.6). Its latest sink, ``chroma_data[12]``, sat
behind one of the far-leaf buffers that fixed clock slew at typical:

::

  clkbuf_2_2__f_u_gate_window_fill.gated_clk_clone1/X  0.281 pF  0.149  10.312
  clkbuf_far25274/A (sg13g2_buf_8)                     slew 0.203  0.078  10.390
  clkbuf_far25274/X                                               0.171  10.561
  chroma_data[12]$_DFFE_PP_/CLK                                          10.562

The buffer in series adds a stage after a leaf that the tree builder has
already balanced, about 0.1 ns at the slow corner on top of the long wire.
This build (commit 5fd7cf7, clean clone, 8 threads) gives each far group a
copy of its leaf buffer instead, placed amid the group and fed from the
leaf's own input, so the group keeps the depth of its branch.

Tree stage
----------

A placement and tree trial on run 11's placement, then the build itself:

.. list-table::
   :header-rows: 1

   * - tree stage, placement estimate
     - run 10
     - run 11
     - this run
   * - far groups
     - none
     - 99 series buffers
     - 99 leaf copies
   * - core_clk skew, slow, with 5% derates (``report_clock_latency``)
     - 0.694 ns
     - 0.726 ns
     - 0.677 ns
   * - core_clk skew, slow, mean arrival (``scripts/clock_report.py``)
     - 
     - 0.483 ns
     - 0.435 ns

After global route the estimate read 0.536 ns, as run 11 did (0.534 ns),
and the flow's slack was +0.214 ns setup and +0.143 ns hold.

After the route
---------------

The clock check on the detailed route with OpenRCX (capacitance times
1.12 at slow, 0.88 at fast)::

  core_clk   slow     9179    13   1.628   1.851     2.224   0.596  dec_a_write$_DFF_PN0_/CLK
  core_clk   fast     9179    13   0.729   0.842     1.115   0.386  dec_a_write$_DFF_PN0_/CLK

Skew passed by 4 ps, but the latest sink showed the fault of the change:

::

  clkbuf_0_u_gate_window_fill.gated_clk_clone1/X  fanout 13  0.426 pF  0.186  10.151
  clkbuf_far_72/X (sg13g2_buf_16)                                      0.399  10.550
  dec_a_write$_DFF_PN0_/CLK                                                   10.551

The copies all hang on the feed of their leaf, and a feed with several far
leaves took up to 9 copies. A database query on the tree stage found 21
clock nets with 9 to 13 loads, against the kit's fanout limit of 8, which
sign-off holds on clock nets too. The build was stopped during the ECO.

Fix
---

Commit 6185753 keeps the leaf copies and then shares the loads of any
clock net over 8 between its driver and copies of that driver placed
beside it, fed from the driver's input, so no sink changes its number of
stages. On the same placement this gave 21 driver copies and no clock net
over 8 loads. The tree-stage skew read 0.703 ns with derates and 0.434 ns
at the mean arrival. The release build of that commit is run 14.

Not checked on this build: the ECO and final stages, sign-off and the own
checks other than the clock check.
