Layer RC trial
==============

Run 10 missed the layer target on Metal4 (-5.2% against OpenRCX). This
trial asked whether the routed-context tables of ``make_layer_rc.py``,
measured again on run 10, would hold an independent route within 5%. They
did not, and the tables stay as they were.

Diagnosis on run 10
-------------------

``scripts/routed_context.py`` measures the shares that ``make_layer_rc.py``
holds: the nearest neighbour one to six tracks away on each side of every
signal wire, the nearest metal below and above (routed signal wires
widened by 0.1 um a side, power wires as drawn) and the drawn over
centre-line length. With signal wires alone widened it gives the first
route's TopMetal1 shares exactly (5.4% above Metal3, 5.8% above Metal5).
Run 10 has 382 mm of Metal4 against 331 mm on the first route, and its
Metal4 wires have more neighbours:

.. list-table::
   :header-rows: 1

   * - Metal4
     - first full route
     - run 10
   * - neighbour one track away
     - 19.7%
     - 21.4%
   * - no neighbour within six tracks
     - 50.1%
     - 46.1%
   * - metal below
     - 63.7%
     - 65.2%

With run 10's own shares the estimate of run 10 reads +4.1%, -0.9%,
-2.5% and +0.2% (Metal2 to Metal5), against +3.2%, -0.1%, -5.2% and
-3.1% with the first route's. About half of the Metal4 error was the
changed context. The rest is a bias of the model that shows on both
routes with their own shares (Metal2 about 3% high, Metal4 about 2.5%
low).

The endpoint target was diagnosed on the same databases. 253 of the 298
endpoints beyond 150 ps have the same cells at the global route and after
it, so repair between the stages is not the cause. Giving each net of the
global-route parasitics its OpenRCX total, with everything else as it
was, puts none of the 1,000 beyond 150 ps (-81 to +35 ps). Giving each
net its routed length on each layer times the layer values still leaves
255. What remains is coupling: nets over 200 um of the same length and
layers range from 0.8 to 1.3 times the layer estimate (10th to 90th
percentile), and the worst paths run through chains of ``_1`` drivers.
On the coarse-array gate enable of run 10, ``net19719`` (driven by
``place19720``, 806 um in the global route and 815 um routed) is 160 fF
extracted against 109 fF estimated, 85 fF of it coupling to two nets
alongside. Re-timing run 10's global-route database with other Metal2
factors gave 235 endpoints beyond 150 ps at 0.50, 298 at 0.608 and 532
at 0.70. No layer value closes this target.

Trial build
-----------

Commit c686e1d on branch ``layer-rc-run10`` took run 10's tables and a global-route
Metal2 factor of 0.600 (1,293 mm routed against 1,227 mm of global route
plus 926 mm of pin wires on run 10). It was built from an empty folder
with 4 threads while the release build used 8, so its route is a
different one. Its first global route stopped::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_coefficient_output_clk_clone1
  [ERROR GRT-0183] Net clknet_0_u_coarse_array.array_clk_clone8: heap underflow during 3D maze routing.

A second commit on the branch (1d5f16f) takes the non-default rule off every clock
net before the global route, and the build then ran to the final
database without a stop. The release flow does not have this change;
run 10 and the release build did not meet the fault.

``scripts/rc_correlation.py`` on the trial::

  Metal2       1344.0     0.1532     205.88     200.19     0.1490   32.9%     +2.8%
  Metal3       1841.1     0.1649     303.68     310.56     0.1687   51.0%     -2.2%
  Metal4        342.5     0.1239      42.45      44.87     0.1310    7.4%     -5.4%
  FAIL Metal4 capacitance is estimated -5.4% from OpenRCX, more than 5%
  Metal5        301.1     0.1694      51.01      53.55     0.1778    8.8%     -4.7%
  FAIL 327 of the 1000 endpoints differ from extraction by more than 150 ps

.. list-table::
   :header-rows: 1

   * - figure
     - run 10, first route's tables
     - trial, run 10's tables
   * - Metal2 / Metal3 / Metal4 / Metal5
     - +3.2 / -0.1 / -5.2 / -3.1%
     - +2.8 / -2.2 / -5.4 / -4.7%
   * - endpoints beyond 150 ps
     - 298
     - 327
   * - setup after global route, flow
     - +0.144 ns
     - -0.002 ns
   * - setup extracted before the ECO, flow
     - +0.047 ns
     - -0.277 ns

The trial's route has less Metal4 than run 10 (342 mm against 383 mm),
and its Metal4 OpenRCX average rose to 0.131 fF/um from 0.127. Tables
taken from one route do not hold the next one on Metal4 and Metal5, whose
wires are few and whose neighbours depend on the route. This is the third
attempt at the layer target after run 07 and run 10, and the endpoint
target has now been missed by the layer values of the first route (runs
07 and 10), with the capacitance spread in every stage (run 10), and with
tables of run 10 (this trial). Both stay on the pending list with these
causes.

The trial was not signed off, and its clock slew, hold and stage margins
were not measured. Its ECO took 15 cells to +0.029 ns, and one antenna
round changed 5 nets.
