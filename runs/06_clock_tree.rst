Clock tree within its insertion limit
=====================================

The first route missed the specification's ``core_clk`` insertion delay
(3.536 ns extracted at slow, limit 2.7 ns) and its skew by 0.04 ns. Two
trials on placements of their own, both taken to the clock tree only, found
the causes. ``scripts/clock_report.py`` measured every figure below on the
clock-tree database with placement parasitics, at slow_1p08V_125C.

Trial 1: cloned gates
---------------------

The unit gates drove trees that spread over most of the die. The refine
gate had 1,913 loads between x = 187 and 1,774 um, and the DCT and IDCT
gates reached from one edge to the other. Every gated branch was a weak
sg13g2_slgcp_1 followed by a deep tree, and the coarse array's branch
passed two gates in series. ``flow/clock_gates.tcl`` now clones each gate
once for every compact group of its loads (at most 128 loads and 400 um
across), with the clone at the group's centre, before placement repair.
On the placement of run 03 it made 120 clones.

The tree builder then inserted 289 delay buffers, twelve of them in series
in front of half the tree::

  clkbuf_0_core_clk/X                          0.478
  delaybuf_257_core_clk ... delaybuf_268       1.711   twelve buffers
  u_gate_inverse_quantizer.u_cell_clone2/GCLK  3.083
  u_inverse_quantizer.value_4[6]/CLK           3.570

Without those buffers that branch would reach its registers at about
2.36 ns. It was delayed to match the coarse array, whose two gates in
series put its registers at 2.74 ns before any balancing, and the balancer
overshot. Insertion came to 3.401 ns and skew to 0.834 ns, against 3.814
and 0.598 ns on run 03's tree. ``fs_clk`` fell from 1.81 to 1.28 ns.

The same trial showed that the tree builder skips a clock net that already
has a buffer on it (CTS-0105), so a root buffer inserted at the pin before
the tree left 500 sinks unbuffered. The flow now builds the tree first and
then moves the root buffer beside the pin, or puts a new one there when
the balancer has hung delay buffers on the port net.

Trial 2: one gate on every branch
---------------------------------

The coarse array's own gates now take ``core_clk`` ahead of the unit gate,
with the unit's enable folded into theirs (``rtl/coarse_array.sv``). The
registers see the same edges, and the deepest branch loses one gate and
one tree level. The new layer RC (doc/flow_setup.rst, Layer RC) came in at
the same time, so this trial is also the first with capacitance that
matches OpenRCX.

.. list-table::
   :header-rows: 1

   * - tree
     - delay buffers
     - core_clk insertion, slow (ns)
     - core_clk skew, slow (ns)
     - core_clk insertion, fast (ns)
     - fs_clk insertion, slow (ns)
   * - run 03 placement, first tree
     - 
     - 3.814
     - 0.598
     - 1.709
     - 1.809
   * - trial 1, cloned gates
     - 289
     - 3.401
     - 0.834
     - 1.565
     - 1.284
   * - trial 2, one gate a branch, new layer RC
     - 135
     - 2.049
     - 0.449
     - 0.952
     - 1.197

The same trial with the tree builder's balancing turned off
(``-no_insertion_delay``) kept the same latest sink but left the ungated
registers 1.06 ns early, so the balancing stays on.

What is not known yet
---------------------

These are placement estimates. The extracted figures come from the full
run that follows, and the run table gives them.
