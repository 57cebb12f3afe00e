Placement met at 118 MHz
========================

The RTL with the pipelined transform and refine went through the flow
from a clean build directory, after ``.ci/run`` had passed with an empty
HOME in 14 minutes (lock, design, bench and mutants in sign-off, the flow
through global placement, the early sign-off run and the floorplan
check).

::

  cells with ABC buffers 117851, without 55834
  cell area 1049427 um2, macro area 862301 um2, core 2333.76 x 1546.02 um, die 2364.48 x 1576.26 um
  Design area 2031785 um^2 56% utilization.
  worst slack max 0.080
  tns max 0.000

The worst endpoints in the flow's own constraints are scan-enable pins
(SCE), because the flow leaves ``scan_en`` free and times shift paths at
the functional period. With the functional sign-off constraints, which hold
``scan_en`` low, the worst setup slack is +0.671 ns, in
``u_idct.u_pair_fifo.entries``.

That report also showed one path at -0.92 ns from the lockup latch
``scan_lockup_0`` (fs_clk) into a ``core_clk`` flop's scan input, timed as
a synchronous pair of edges 1,449 ns apart. The link carries data only in
shift, where both clocks are one tester clock, so in functional mode it is
now bounded at 8.0 ns like the other crossings.

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - this run
   * - WNS, flow constraints (ns)
     - -0.713
     - +0.080
   * - WNS, functional sign-off constraints (ns)
     - not measured
     - +0.671
   * - TNS (ns)
     - -112.3
     - 0
   * - hold before the clock tree (ns)
     - -0.588
     - -0.541
   * - cells without ABC buffers
     - 53,846
     - 55,834
   * - utilization after repair
     - 56%
     - 56%

Not checked here: hold (repaired after the clock tree), routing and
parasitics from extraction.
