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
  ``repair_design`` leaves (flow of commit c1da7fa).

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

Sign-off
--------

Sign-off runs on the final database and GDS of this build with every
check but DRC in one run (``--only`` with the rest of the list, 8 cores),
and DRC in a run of its own. The first results, before the run ended:

- ``slack`` passes 42 of 43 items: setup and hold pass in both modes at
  every corner. The one failing item is the stale pending row for the
  setup miss of run 07.
- ``electrical`` passes 19 of 21 items: slew, capacitance and fanout pass
  at every corner (sign-off counts antenna diodes as capacitance, not as
  fanout). The two failing items are the stale pending rows for the slew
  and capacitance misses of run 07.

The three stale rows are removed from ``signoff/pending``.
