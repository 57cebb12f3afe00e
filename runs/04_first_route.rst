First route to GDS
==================

The placed design of run 03 went on through the new stages with
``make gds NUM_THREADS=8``: clock tree with repair (``6_cts``), global route
with repair and antenna diodes (``7_grt``), detailed route (``8_route``),
fill (``6_final``) and the GDS, streamed by KLayout from the kit's cell and
SRAM layouts. Setup is timed at slow_1p08V_125C, hold at slow and at fast
(SRAM views fast_1p32V_m55C), in the flow's constraints, with the clocks
propagated from the tree on. The thread count is part of each stage's hash,
so floorplan and global placement ran again with 8 threads and gave the
same placement as run 03.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - router DRC
     - area (um2, with SRAMs)
   * - 5_place
     - 2.8
     - +0.080
     - 0
     - -0.541 (ideal clocks)
     - n/a
     - n/a
     - 2,031,785 (56%)
   * - 6_cts, before repair
     -
     - -0.568
     - -46.8
     - -1.243
     - n/a
     - n/a
     -
   * - 6_cts
     - 3.8
     - -0.004
     - -0.004
     - +0.081
     - n/a
     - n/a
     - 2,163,988 (60%)
   * - 7_grt, before repair
     -
     - -1.058
     - -281.6
     - -0.287
     - 0
     - n/a
     -
   * - 7_grt
     - 6.4
     - +0.033
     - 0
     - +0.047
     - 0
     - n/a
     - 2,169,070 (60%)
   * - 8_route, global-route parasitics
     - 48.0
     - +0.033
     - 0
     - +0.047
     - 0
     - 0
     - 2,169,174 (60%)
   * - 6_final, extracted
     - 0.6 with the GDS
     - +0.427
     - 0
     - -0.122
     - n/a
     - 0
     - 2,169,174 (60%)

The hold repair after the tree met its 0.10 ns margin with 1,139 buffers
and 41 resized cells (+1.5% area). The worst hold endpoints before it were
the SRAM data and address inputs, which need up to 1.24 ns at the slow
corner (``u_win0.u_macro/A_DIN[3]``). The global route's own repair added
102 buffers for slew and capacitance, resized 4 cells and added 8 buffers
for setup, and added 161 hold buffers. Antenna repair put in 111 jumpers
and 80 diodes, after which ``check_antennas`` found no net.

The detailed router reached no violation in its fifth pass (18,388, 4,447,
3,161, 30, 0), in 27.5 minutes of routing after 5 minutes of pin access.
``check_antennas`` then found 13 nets, which took 19 more diodes and a
second route of 15 minutes (294, 35, 26, 0). The signal wires are 3.73 m
long (Metal2 1.30 m, Metal3 1.80 m, Metal4 0.33 m, Metal5 0.30 m) with
481,678 vias, and nothing is routed on TopMetal1 or TopMetal2. Fill added
145,212 plain fill cells. The last row is timed with the flow's constraints
on the parasitics that the sign-off run extracted.

Global route overflow
---------------------

With the layer adjustments that had served other blocks on this kit
(Metal2 0.65, Metal3 0.50, Metal4 and Metal5 0.15), the global route kept
overflow after its extra iterations. All of it lay in one column of
routing cells at x = 1922 to 1930 um, y = 763 to 842 um, the west mouth of
the 60 um channel where the pin edges of the transpose SRAM (``u_tra``,
pins south) and the weighting-matrix SRAM (``u_wqm``, pins north) face
each other. Every overflow was on a horizontal edge.

.. list-table::
   :header-rows: 1

   * - Metal2
     - Metal3
     - Metal4
     - Metal5
     - overflow
     - design
   * - 0.65
     - 0.50
     - 0.15
     - 0.15
     - 55 after 10 extra iterations
     - placement of run 02
   * - 0.50
     - 0.35
     - 0.15
     - 0.15
     - 2 after 10, 0 after 50
     - placement of run 02
   * - 0.50
     - 0.35
     - 0.15
     - 0.15
     - 5 after 50 (GRT-0116, stage failed)
     - this run
   * - 0.50
     - 0.30
     - 0.15
     - 0.10
     - 0
     - this run

The flow now uses the last row. Usage stays low elsewhere (21% in total,
46% on Metal2), so a lower adjustment in that channel alone, or a
placement blockage at its mouth, would be the better cure.

Clock tree
----------

``scripts/clock_report.py`` takes each clock sink's latency midway between
its early and late arrival at one corner, SRAM clock pins included and
clock gates left out, and fails when ``core_clk`` exceeds the
specification's 0.6 ns of skew or 2.7 ns of insertion delay at either
corner.

.. list-table::
   :header-rows: 1

   * - database, parasitics
     - corner
     - core_clk insertion (ns)
     - core_clk skew (ns)
     - fs_clk insertion (ns)
     - fs_clk skew (ns)
   * - 6_cts, placement
     - slow
     - 3.814
     - 0.598
     - 1.809
     - 0.234
   * - 6_cts, placement
     - fast
     - 1.709
     - 0.279
     - 0.891
     - 0.201
   * - 7_grt, global route
     - slow
     - 4.311
     - 1.000
     - 1.947
     - 0.259
   * - 7_grt, global route
     - fast
     - 1.942
     - 0.429
     - 0.998
     - 0.259
   * - 6_final, extracted
     - slow
     - 3.536
     - 0.639
     - 1.718
     - 0.182
   * - 6_final, extracted
     - fast
     - 1.601
     - 0.345
     - 0.784
     - 0.130

The insertion delay at the slow corner misses the limit by 0.84 ns, and
the skew there by 0.04 ns, both at the SRAM ``u_dec.u_macro``. The fast
corner meets both. The global route's estimate was 0.8 ns more pessimistic
than extraction on the latest sinks. On the placement of run 02, with
repeaters every 100 um, the latest path at the global route shows where the
time goes (to ``cur_a_write_data[30]``, slow corner)::

  core_clk (in)                          0.473   port into 0.34 pF
  clkbuf_0 ... clkbuf_leaf_2_core_clk    0.977   six buffers of the trunk
  delaybuf_147 ... delaybuf_158          1.387   twelve balancing buffers
  u_gate_window_fill.u_cell/GCLK         0.989   sg13g2_slgcp_1 into 0.17 pF
  clkbuf_0 ... clkbuf_leaf_102           1.834   eight buffers of the gated tree
                                         5.660   late arrival, with 5% derate

The balancing buffers in front of the clock gate stand for the deepest
branch, which passes two clock gates in series (``coarse_array_clk``, then
``u_coarse_array.array_clk``). The clock gate drives the long wire to the
root of its own tree, which the tree builder places amid the registers.
On that placement, repeaters every 300 um in place of 100 um took 0.6 ns
off the slow insertion delay before repair (4.297 to 3.701 ns), and moving
each gated root buffer beside its gate, judged at the global route, took
the slow corner from 4.600 to 4.255 ns of insertion and from 1.472 to
1.073 ns of skew, and the fast skew from 0.801 to 0.528 ns.

The check fails, as it must, on ``tests/cases/clock_bypass.py``, which
hangs the clock pin of ``u_win0.u_macro`` on the ``core_clk`` port net
ahead of the tree (``make check-clock-fails``)::

  FAIL core_clk skew 1.490 ns at the fast corner, from u_win0.u_macro/A_CLK to u_trb.u_macro/B_CLK

Clock fanout
------------

The global route's report lists 19 clock buffers with a fanout of 16
against the kit's limit of 8: the roots of the small FIFO entry trees and of
``fs_clk_regs``. One signal buffer (``place19971``) drives 9.

After this run
--------------

``flow/cts.tcl`` now moves each gated root beside its gate and splits the
loads of any clock buffer that drives more than 8. On this run's placement,
with the global route's repair, the fanout report kept only one signal pin
(9 loads), and the clock figures at the global route moved as follows.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, run 04 (ns)
     - insertion, new tree (ns)
     - skew, run 04 (ns)
     - skew, new tree (ns)
   * - slow
     - 4.311
     - 4.123
     - 1.000
     - 0.863
   * - fast
     - 1.942
     - 1.870
     - 0.429
     - 0.376

The global route's hold margin rose from 0.05 to 0.15 ns, for the misses
below. The routed database and GDS of this run were built before both
changes, so the next ``make gds`` starts again from the clock tree.

Hold after extraction
---------------------

The global route's hold margin of 0.05 ns did not hold. With extracted
parasitics, 54 endpoints miss hold in the flow's constraints, 4 at the slow
corner and 50 at the fast one, worst -0.122 ns. 21 are data and address
pins of ``u_pred`` and ``u_cur``, whose clock pins are among the latest
sinks. At the slow corner the SRAM's clock arrives 0.85 ns after the
launching flop's and the SRAM asks 0.77 ns of hold::

  u_pred.u_macro/B_ADDR[5]   fast   -0.122 (VIOLATED)
  u_pred.u_macro/B_ADDR[5]   slow   -0.095 (VIOLATED)
  u_quantizer.reciprocal_sum_3[11]$_DFF_P_/SCD   fast   -0.095 (VIOLATED)

Sign-off
--------

``signoff run signoff/me_transform.toml -j 8 --out build/signoff/full``
started on this layout at 02:53. Of the checks that had ended by 03:14,
setup passed in both modes at all three corners, ``routing`` passed (no
router marker, open or short, nothing above Metal5), and four failed:

- ``electrical``: the 19 clock buffers with 16 loads (``fanout``, in every
  mode and corner), and ``port_buffers``, 10 scan ports (``scan_in[0]``,
  ``scan_out[0]`` and others) that meet logic with no buffer between.
- ``slack``: hold, worst -0.079 ns at fast_1p32V_m40C, from
  ``u_dct.front_block[2]`` to ``u_pred.u_macro/B_ADDR[5]``, 11 endpoints at
  the fast corner and that one at slow and typical, in both modes.
- ``clocks``: the clock pin of the lockup latch ``scan_lockup_0`` sees
  223 ps of slew at typical (limit 150 ps). The latch sits at x = 1680 um,
  y = 106 um, on the leaf net
  ``clknet_4_10__leaf_u_fs_interface.fill_data_clk``, whose driver and
  other sinks lie 1.4 mm west and 0.8 mm north of it. Port skew passed.
- ``gatesim``: ``test=core_reset`` and ``test=fs_reset`` fail from some
  start states (ones, seed2, seed3) on the synthesized and on the final
  netlist alike, so the cause lies ahead of layout.

Not done
--------

- The specification's insertion delay (2.7 ns) is missed by 0.84 ns at the
  slow corner, and its skew (0.6 ns) by 0.04 ns there.
- The new clock tree and hold margin have been run only to the global
  route, on this run's placement. Neither is routed yet.
- The scan ports without buffers come from the placement stages and are not
  mended here.
- The remaining sign-off checks (power, drop, DRC, LVS and others) had not
  ended when this record was written.
