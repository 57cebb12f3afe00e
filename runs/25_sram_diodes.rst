Diodes at the SRAM pins
=======================

Release 1.5 (run 24) passed the sign-off antenna check, which runs
``check_antennas`` and sees an SRAM only through its LEF. On the GDS one
SRAM input breaks the kit's cumulative antenna ratio of 200 once the
metal and gates inside the macro are counted.

Fault on the GDS of run 24
--------------------------

A fresh clone of 0e053a0 (the tree of run 24 with later documents) was
built again at 8 threads, and ``scripts/antenna_gds.sh`` ran on its GDS
(22 minutes at 4 threads)::

  ANTENNA FAIL Ant.b_Metal3 ratio 244 in me_transform at polygon: (1292.57,97.98;1292.57,98.54;1292.7,98.54;1292.7,97.98)
  ANTENNA FAIL Ant.b_Metal3 ratio 244 in me_transform at polygon: (1292.57,99.58;1292.57,100.565;1292.7,100.565;1292.7,99.58)
  antenna faults: 2 gates, 31 rules read

Both gates lie inside ``u_pred.u_macro`` (966.7 to 1,669.6 um by 15.1 to
152.1 um, pins on the north edge), 53 um below its pin ``B_ADDR[7]`` at
(1,291.2, 152.0) um, on net ``net19559``. The net reaches a diffusion only
above Metal3, so the wire inside the SRAM and the route's Metal1 to
Metal3 count together. The kit's own deck passes it, since it takes a
gate as protected once any diffusion joins the net. The check itself
fails on ``tests/cases/antenna_long_wire.py``, a gate on 300 um of Metal2
whose driver joins only on Metal3 (ratio 311), which the kit's deck
passes with no item.

Fix
---

Every SRAM input, and every gate that an SRAM output drives, gets an
``sg13g2_antennanp`` beside it (``flow/macro_diodes.tcl``,
doc/flow_setup.rst, Antennas). The first build placed the global route's
diodes after hold repair, and the route stopped at its entry check::

  entry setup slack 0.563 ns, hold slack -0.065 ns
  timing is too far from met to route

Hold repair had reached +0.051 ns; the 258 diodes and their legalization
then left ``u_tra.u_macro/A_ADDR[7]`` at -0.065 ns at the fast corner.
The global route now adds its diodes ahead of timing repair, and moves a
diode that a buffer left on the driver's side to the pin's new net. The
ECO's first pass then added 115 diodes for pins whose diode lay beyond
40 um, which landed up to 124 um away among the locked cells, and the
incremental global route stopped::

  [ERROR GRT-0183] Net clknet_0_u_coarse_array.array_clk_clone7: heap underflow during 3D maze routing.

The ECO now adds a diode only on a net that has none.

.. list-table::
   :header-rows: 1

   * - stage
     - diodes added
     - moved to a new net
     - pins and gates beyond 40 um of a diode
   * - placement
     - 2,391
     - 0
     - 1 of 2,404 (46.6 um), clock pins left out
   * - global route
     - 53
     - 131
     - 117 of 2,417 (83.5 um at most)
   * - ECO, both passes
     - 0
     - 0
     - 117 of 2,417

The final database holds 2,444 SRAM diodes and 103 from
``repair_antennas``. The global-route area rose from 2,232,161 to
2,245,827 um2 with the SRAMs. The global route ended with setup
+0.571 ns and hold +0.042 ns, the route with no violation, and the ECO's
second pass added 18 hold buffers (hold +0.040 ns on the flow's
extraction).

How the build ran
-----------------

Synthesis to global placement came from the rebuild of 0e053a0, whose
stage hashes matched. Placement to detailed route ran by ``make gds`` from
the tree of 6dde449.
The ECO, the final database and the GDS ran by hand with the Makefile's
commands from the tree of 27e436a, on the same routed database, since
27e436a changes ``flow/macro_diodes.tcl`` only by an argument that the
ECO alone sets, and ``make`` would have rebuilt from placement. The
sign-off command and the GDS antenna check then ran on that build.

Results
-------

``scripts/antenna_gds.sh`` on the GDS of this build (39 minutes at 4
threads, beside the sign-off run)::

  antenna faults: 0 gates, 31 rules read
  ANTENNA PASS build/me_transform/6_final.gds

The sign-off command ran with ``-j 10``, without ``--record``. The own
checks below ran by hand with the Makefile's commands, on the sign-off
run's parasitics. The views, the scan flush, the four-state check and the
failing cases of the own checks did not run on this build.

.. list-table::
   :header-rows: 1

   * - figure
     - run 24
     - run 25
   * - antenna faults on the GDS (strict deck)
     - 1 net (244 on Metal3)
     - 0
   * - core_clk skew, slow / fast (ns)
     - 0.532 / 0.368
     - 0.516 / 0.308
   * - core_clk insertion delay, slow / fast (ns)
     - 2.170 / 1.107
     - 2.182 / 1.057
   * - fs_clk skew, slow (ns)
     - 0.100
     - 0.111
   * - idle power against full load
     - 13.9%
     - 14.0%
   * - flops behind clock gates
     - 95.4%
     - 95.4%
   * - layer RC, Metal2 to Metal5
     - +0.7, -1.5, -1.2, +3.2%
     - +0.5, -1.7, -0.7, +2.4%
   * - endpoints beyond 150 ps (target 0)
     - 154
     - 146
   * - detailed-route margin needed (table 0.15 ns)
     - 0.70 ns
     - 0.97 ns (optimism 0.912 ns at ``u_wqm.u_macro/A_DIN[23]``)
   * - cell lists
     - pass
     - pass

Sign-off (84 minutes, DRC 5,020 s) passed all 29 checks of the design,
among them antenna, DRC, LVS, setup (+0.591 ns at slow, func) and hold
(+0.055 ns at fast, shift), IR drop 0.135%. Its verdict is FAIL on one
item of the record check, since the run was not recorded and
``runs/signoff.csv`` holds the figures of run 24::

  FAIL  record       16 of 17 items passed, 0 s
        fail excepted_endpoints: 4088, recorded as 4084 (within 0.02)
  SIGNOFF FAIL me_transform (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The four more excepted endpoints were not traced.

``runs/routed_25.png`` is the routed layout of this build, drawn from its
GDS with ``scripts/layout_image.py``. The rows of diodes lie along the
pin edges of the SRAMs, outside their halos.
