First placement
===============

The whole RTL at 24 PEs went through synthesis, floorplan, grid, scan
replacement, global placement and placement with repair, with 4 threads.
Setup is timed at slow_1p08V_125C with maximum RC, ideal clocks, 0.25 ns of
setup uncertainty on ``core_clk`` and 5% derates.

::

  cells with ABC buffers 113161 ... without 53846
  cell area 1006520 um2, macro area 862301 um2, core 2311.20 x 1530.90 um, die 2341.92 x 1561.14 um
  Design area 1998415 um^2 56% utilization.
  worst slack max -0.713
  tns max -112.319

The twenty worst endpoints of ``core_clk`` lie in four places, all at
-0.55 to -0.71 ns:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ns)
     - cause
   * - ``u_idct.u_engine.u_dot.saved_sum``
     - -0.713
     - the step counter selects the constants through a mux tree of
       fanout 140, then a full carry chain in the same stage; repair
       strung 12 buffers on a side branch
   * - ``u_dct.u_row_engine.hold_values``
     - -0.63
     - residual butterfly and the engine load in one cycle
   * - ``u_quantizer.divided_low_5``
     - -0.63
     - a 24-bit product resolved with its carries in one stage
   * - ``u_refine.accumulator``
     - -0.57
     - SAD tree output added into 9 accumulators with a wide select

``fs_clk`` met by 1.56 ns, and the reset bounds by 0.27 ns.

Fix: the transform and refine RTL is pipelined further (registered
constant selects, carry-save outputs with the final add in the next stage,
split 34-bit adds, registered butterflies). Unit synthesis moved the worst
transform paths from about +2 ns to at least +3.5 ns. The loss from unit
synthesis to placement was 2.5 to 3.8 ns on these paths, mostly buffer
trees on high-fanout selects.

Not checked in this run: hold (repaired after the clock tree), routing,
and the shift mode.
