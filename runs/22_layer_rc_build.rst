Release build with the open-side layer RC
=========================================

This run builds release 1.4. Release 1.3 (run 20) missed the layer
target on Metal4, estimated -5.8% from OpenRCX. The layer values are now
taken with the context of an open side and the length that OpenRCX
extracts, and the build is a clean one from synthesis, with sign-off and
views on the same build. The RTL is that of release 1.3. The locked bench
changed, and the sign-off command's coverage build now compiles.

Diagnosis on run 20
-------------------

``scripts/routed_context.py`` was extended to extract run 20 with OpenRCX
wire shape by wire shape and to compare each wire in its preferred
direction with the model, taken sample by sample along the wire with that
sample's own neighbours and metal below and above. A one-off fit on the
same data, not kept in the tree, took the wires longer than 5 um and split
the model into the sides that have a neighbour within six tracks and the
open sides. Extracted over modelled capacitance came out as::

  layer    sides with a neighbour   open sides, 0.1 um   open sides, 0.3 um
  Metal2   1.004                    1.080                1.028
  Metal3   1.009                    1.103                1.041
  Metal4   1.002                    1.059                1.006
  Metal5   0.996                    1.020                1.005

The sides with a neighbour agree with OpenRCX. An open side reads low,
because OpenRCX gives it the metal beside the wire as well as the metal
under it, while the model took the metal below and above over the wire's
width plus 0.1 um. Metal4 has 47% of its sides open, the most of any
layer, so it missed. Counting crossing wires with 0.3 um beside an open
side brings every layer within 1% of OpenRCX over its wires. The shares
of run 20 alone, without that change, moved Metal4 from -5.8% to -2.9%.

The same fit gives the length that OpenRCX extracts for each end of a
segment: 0.039 um on Metal2, 0.083 um on Metal3, 0.172 um on Metal4 and
0.066 um on Metal5, where the model had taken the drawn half width
(0.1 um). Metal2 has the shortest segments, so the drawn length had put it
about 3% over OpenRCX on every route (+3.4% on run 20).

Layer values applied to run 20, against OpenRCX:

.. list-table::
   :header-rows: 1

   * - values
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - release 1.3 (first full route's context)
     - +3.4%
     - -0.7%
     - -5.8%
     - +0.7%
   * - run 20's shares, 0.1 um everywhere, drawn length
     - +4.1%
     - -0.9%
     - -2.9%
     - +0.3%
   * - and 0.3 um beside open sides
     - +4.6%
     - -0.5%
     - -0.8%
     - +0.3%
   * - and the extracted length (release 1.4)
     - +1.2%
     - -1.0%
     - -0.7%
     - +0.2%

Run 20 is the route that the values come from, so this build is their
first independent test.

Build
-----

A fresh clone of commit 81f52bd with an empty build folder ran ``make``
stage by stage at 8 threads, and ``make signoff NUM_THREADS=8
SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` and ``make views NUM_THREADS=8``
ran on it.

::

  start          06:19:26
  synth          06:20:40
  floorplan      06:20:47
  pdn            06:20:51
  global_place   06:24:03
  place          06:24:55
  cts            06:28:59
  global_route   06:35:24
  route          07:05:17
  eco            07:14:47
  final, gds     07:15:08
  signoff        07:15:19 to 08:19:03
  views          08:19:28

The global route met setup with +0.034 ns after repair (+0.103 on run
20). The routed database missed setup by 0.599 ns at 97 endpoints in the
ECO's estimate, the worst at the reconstruction FIFO of ``fs_interface``.
The ECO resized three cells::

  [INFO RSZ-0094] Found 97 endpoints with setup violations.
  final |  0 |  3 |  0 |  0 |  0 | +0.0% |  0.027 | 0.0 | 0.0 | 0 | u_reconstruct.pred_capture\[21\]$
  [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT

and the final database read -0.026 ns (TNS -0.164 ns) in the flow's own
extraction, which times the flow constraints with the scan inputs free.

The machine was then replaced and the build folder lost. A second fresh
clone of 81f52bd ran the same steps at 8 threads as run 23 (synthesis to GDS 09:34
to 11:15, sign-off to 13:07, on a slower host). It reported the same 97
endpoints and the same three resized cells in the ECO, and the same
sign-off figures to the last digit, so the figures below are those of the
second build.

Sign-off
--------

::

  PASS  coverage     3 of 3 items passed, 267 s
  PASS  slack        42 of 42 items passed, 166 s
  PASS  drc          3 of 3 items passed, 4484 s
  SIGNOFF PASS me_transform: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Coverage is 97.958% of lines and 95.508% of branches. The mutants leave
survivors 25 and 100, as on run 20. ``make signoff`` exited 2, because
two own checks failed::

  Metal2       1296.1     0.1487     192.70     190.69     0.1471   32.1%     +1.1%
  Metal3       1837.1     0.1658     304.52     305.66     0.1664   51.5%     -0.4%
  Metal4        373.2     0.1271      47.43      47.73     0.1279    8.0%     -0.6%
  Metal5        313.7     0.1631      51.15      49.86     0.1589    8.4%     +2.6%
  difference: least -503 ps, median -10 ps, most +768 ps
  FAIL 317 of the 1000 endpoints differ from extraction by more than 150 ps
  core_clk   slow     9180    13   1.657   1.875     2.269   0.613  u_coarse_array.g_pe[3].u_pe.accumulator[13]$_SDFF_PP0_/CLK
  core_clk   fast     9180    13   0.737   0.843     1.100   0.362  u_coarse_array.g_pe[3].u_pe.accumulator[13]$_SDFF_PP0_/CLK
  FAIL core_clk skew 0.613 ns at the slow corner, from u_refine.u_chroma.direction_offset[0]$_DFFE_PN0P_/CLK to u_coarse_array.g_pe[3].u_pe.accumulator[13]$_SDFF_PP0_/CLK

The layer target holds on every layer of this independent route. Metal5
reads +2.6%, against +0.2% on run 20, and was not analysed further.

core_clk skew misses the specification's 0.6 ns by 13 ps at slow. The
latest sink is a PE accumulator behind the coarse array's clock gate,
0.130 ns later than run 20's latest sink, and the earliest sink moved
0.035 ns earlier. This is the first clock tree built with the new layer
values, which the tree builder and the placement repairs read. The cause
of the later branch was not analysed, and no ECO was run on the routed
database.

Figures before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - run 20
     - run 22
   * - layer RC, Metal2 / Metal3 / Metal4 / Metal5
     - +3.4 / -0.7 / -5.8 / +0.7%
     - +1.1 / -0.4 / -0.6 / +2.6%
   * - endpoints beyond 150 ps
     - 288
     - 317
   * - setup, slow, extracted (ns)
     - +0.472
     - +0.258
   * - hold, fast (ns)
     - +0.077
     - +0.043
   * - core_clk insertion / skew, slow (ns)
     - 2.139 / 0.447
     - 2.269 / 0.613
   * - static IR drop, VDD
     - 0.145%
     - 0.131%
   * - idle against full load
     - 14.1%
     - 13.9%
   * - hold buffers
     - 606
     - 556
   * - coverage, lines / branches
     - open (tool fault)
     - 97.958 / 95.508%

Stage margins, gated-flop share (95.4%), cell lists, scan flush, the
four-state reset check and the views check passed, each with its failing
case.
