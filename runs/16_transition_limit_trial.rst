Transition-limit trial
======================

The endpoint diagnosis of run 14 put most of the gap between the global
route and extraction on long nets, whose capacitance is spread 0.76 to
1.25 times the estimate, and found it largest where a weak driver sees
such a net (a ``nor4_1`` at 1.9 ns of slew). The kit's default transition
limit is 2.5 ns, so repair leaves those nets. This trial asked how much a
transition limit at the global route would take out.

Set-up
------

From run 14's clock-tree database, ``flow/global_route.tcl`` ran with one
line added before its electrical repair::

  set_max_transition 0.5 [current_design]

With the stage's slew margin of 20% repair aims at 0.4 ns. The global
route and ``flow/route.tcl`` ran with 4 threads in a scratch folder, and
``scripts/rc_correlation.py`` compared the global route with the detailed
route before any ECO (run 14: 412 beyond on that comparison). No ECO,
sign-off or own check ran on the trial, and the flow was not changed.

Results
-------

::

  final |     +2.1% |    2242 |    3002 |          2158 |         0
  worst slack: global route 0.296 ns, extracted 0.473 ns
  difference: least -259 ps, median -1 ps, most +457 ps
  FAIL 269 of the 1000 endpoints differ from extraction by more than 150 ps

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - trial
   * - cells resized and buffers added by the global-route electrical repair
     - 6 and 70
     - 2,242 and 3,002
   * - design area after the global route (um2)
     - 2,238,259
     - 2,285,979 (+2.1%)
   * - hold buffers at the global route
     - 2,361
     - 2,569
   * - setup WNS at the global route, flow (ns)
     - +0.122
     - +0.296
   * - setup WNS of the detailed route, extracted (ns)
     - +0.099
     - +0.473
   * - shift of the 1,000 worst endpoints with every layer's capacitance
       times 1.2 at the global route, median and 90th percentile
     - 303 and 692 ps
     - 199 and 317 ps
   * - endpoints beyond 150 ps, global route against the detailed route
     - 412
     - 269 (79 optimistic, 190 pessimistic)
   * - largest gap
     - -786 ps (final database)
     - -259 ps
   * - layer RC, Metal2 to Metal5
     - +3.3 / -0.1 / -4.7 / -1.9% (final database)
     - +2.9 / -1.2 / -4.9 / +0.9%

The limit takes the worst optimism out, from -786 to -259 ps, and a third
of the endpoints beyond 150 ps. The route is that of 4 threads, so an
8-thread build would route differently. The arithmetic on run 14's paths had
predicted 208. What is left is mostly pessimism of the estimate (190
endpoints), which the diagnosis puts on short nets across a GCell edge and
on the spread of long nets. The target is still missed, so the trial is
not taken into the flow, and the endpoint correlation stays pending with
this as its fourth attempt. Its gain in setup margin at the route
(+0.37 ns) comes at 2.1% of area and 3,000 buffers, which would need an
idle-power and skew check before a release.
