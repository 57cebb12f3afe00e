Route of the frozen RTL and its sign-off run
============================================

``make gds NUM_THREADS=8`` built the frozen RTL (commit 4a62bde) from
synthesis to GDS with the flow of commit 03e796e, then ``signoff run`` ran
every check but DRC in one run (``--record``, ``build/signoff/me_transform``)
and DRC in a run of its own (``build/signoff/final_drc``). The changes
since the first route (runs 04 and 05) are ``recon_first`` and the abort
word, the coarse array's gates on the free clock (run 06), cloned clock
gates, the synthesis script that keeps register names, the layer RC from
the routed context, buffered scan ports, the lockup latch beside its
launching flop, and the ECO stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold (ns)
     - note
   * - placement
     - +0.149
     - 
     - flow constraints, 120 gate clones
   * - clock tree
     - +0.167
     - +0.093
     - insertion 1.933 ns, skew 0.330 ns at slow (placement estimate)
   * - global route
     - +0.125
     - +0.126
     - 2,153 hold buffers for the 0.15 ns margin, no overflow, no antenna
       violation
   * - detailed route
     - 
     - 
     - no router violation; three rounds for antennas (29, 1, 0 nets);
       3,790,594 um of wire
   * - ECO, before
     - -0.443
     - +0.089
     - extracted, capacitance times 1.12 at slow and 0.88 at fast; 7 slew
       and capacitance misses
   * - ECO, after
     - -0.550
     - +0.091
     - 22 cells added or resized, 32 nets rerouted, then a detailed route
       of the whole block and one antenna round

The flow's constraints leave ``scan_en`` free, so their worst setup paths
are the scan enable into the clock gates at 118 MHz, which sign-off holds
at 0 in ``func``. The sign-off figures below are the ones that count.

Sign-off
--------

::

  SIGNOFF FAIL me_transform (not signed off): 24 passed; failed: rtl, slack,
  electrical; open: clocks; not applicable: frozen, rebuilt, levels, faults,
  record; not run: drc

``rtl`` fails only on its stale pending row: all but 31 of 32,461 compare
points are proved, and those 31 (coarse-array counter bits that are
always 0 at 24 PEs) pass 20,000 random cycles. The rows for hold, clock fanout, scan port
buffers and the RTL check are removed, since nothing fails under them.

.. list-table::
   :header-rows: 1

   * - item
     - first route (runs 04, 05)
     - this run
   * - setup, func, slow
     - met
     - -0.372 ns, 13 endpoints
   * - hold, worst corner
     - -0.079 ns at fast
     - +0.115 ns at fast
   * - clock fanout over 8
     - 19 pins
     - none
   * - scan ports without buffer
     - 10
     - none
   * - clock slew at typical (limit 150 ps)
     - 223 ps at the lockup latch
     - 159 ps on 10 coarse-array clock pins
   * - slew and capacitance
     - met
     - 3 slew and 3 capacitance pins at slow
   * - RTL against netlist
     - 272 registers not proved
     - all proved or passing random runs
   * - static IR drop
     - 0.13%, fed over all TopMetal1
     - 0.15%, fed at the chip's TopMetal2 crossings every 100 um
   * - power (sign-off workload)
     - 
     - 77.1 mW
   * - LVS
     - pass
     - pass
   * - DRC, main and extra rules
     - pass
     - pass, 3 of 3 items in 6,744 s (``--only drc``, nine decks at a
       time); the SRAMs are black boxes and density is not checked

Worst path of each mode and corner, from the sign-off timing reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - slack (ns)
     - from
     - to
   * - func
     - slow
     - setup
     - -0.372
     - ``u_coarse_array.g_pe[0].drain_out[0]``
     - ``u_coarse_array.best_sad[11]``
   * - func
     - slow
     - hold
     - +0.284
     - ``pred_a_write_data[5]``
     - ``u_pred.u_macro``
   * - func
     - typical
     - setup
     - +2.114
     - ``cmd_valid``
     - ``quantiser_scale_code[1]``
   * - func
     - typical
     - hold
     - +0.238
     - ``cur_a_write_data[15]``
     - ``u_cur.u_macro``
   * - func
     - fast
     - setup
     - +2.886
     - ``recon_ready``
     - ``u_fs_interface.u_recon_fifo.read_gray[1]``
   * - func
     - fast
     - hold
     - +0.115
     - ``pred_a_write_data[5]``
     - ``u_pred.u_macro``
   * - shift
     - slow
     - setup
     - +3.598
     - ``core_rst_n``
     - ``u_inverse_quantizer.u_output_fifo.write_pointer[1]``
   * - shift
     - slow
     - hold
     - +0.284
     - ``pred_a_write_data[5]``
     - ``u_pred.u_macro``
   * - shift
     - typical
     - setup
     - +5.425
     - ``core_rst_n``
     - ``u_inverse_quantizer.u_output_fifo.write_pointer[1]``
   * - shift
     - typical
     - hold
     - +0.238
     - ``cur_a_write_data[15]``
     - ``u_cur.u_macro``
   * - shift
     - fast
     - setup
     - +6.385
     - ``core_rst_n``
     - ``u_refine.start_row[2]``
   * - shift
     - fast
     - hold
     - +0.115
     - ``pred_a_write_data[5]``
     - ``u_pred.u_macro``

Two causes meet in the setup misses. At the detailed route, extracted
with the nominal capacitance of the rules, ``best_sad[10]`` had +0.564 ns
and the enables of the coarse array's gates up to +0.549 ns
(``scripts/stage_margins.py``). The ECO then changed 22 cells, which let
the detailed router rip up and reroute some 2,000 places over the whole
block, and those nets came back longer: ``_167744_`` now drives 175 fF
with a 1.68 ns slew. Sign-off also times the slow corner at 1.12 times the
extracted capacitance, which no stage before the ECO allows for. With both,
``best_sad[11]`` misses by 0.372 ns. This run does not separate the two
shares. The same reroute left the three slew and three capacitance
misses.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - failing case
   * - clock skew and insertion (extracted)
     - pass: ``core_clk`` 2.105 / 0.492 ns at slow, 1.047 / 0.316 ns at
       fast; ``fs_clk`` 1.233 / 0.106 ns at slow
     - fails as it must
   * - gated flops
     - pass, 95.4%
     - fails as it must
   * - cell lists
     - pass
     - fails as it must
   * - scan flush, 8 chains
     - pass
     - not rerun on this layout (``tests/cases/scan_broken.py``)
   * - four-state reset
     - pass
     - fails as it must
   * - idle power
     - pass, 13.2% of full load (global-route parasitics)
     - not rerun on this layout (``tests/cases/gating_stuck_open.py``)
   * - layer RC against OpenRCX
     - pass: Metal2 +3.3%, Metal3 -0.2%, Metal4 -4.2%, Metal5 -3.3%
     - fails as it must (Metal3 times 1.2: +19.7%)
   * - 1,000 worst endpoints, global route against extracted
     - fail: 248 beyond 150 ps, median +8 ps (776 and +957 ps before)
     - the same run fails
   * - stage margins
     - table taken from this run (3.87, 2.76, 2.05 and 1.86 ns)
     - fails as it must with the clock-tree margin 300 ps tighter

The stage margins are large because of the ECO's reroute: the largest
optimism sits on the enables of the clock gates and the coarse array's
compare, whose nets the reroute lengthened.

Not done
--------

- A second ECO round, the same ``flow/eco.tcl`` on a copy of the ECO's
  database (``build/eco2``), changed 6 cells and rerouted 10 nets, then
  the whole block again with one antenna round (74 minutes on 4 threads).
  In the flow's own view, extracted with the sign-off spread, setup went
  from -0.550 to +0.015 ns and hold stayed at +0.091 ns. Three slew pins
  (``_167744_/Y`` and its load, ``u_win1.u_macro/A_DIN[47]``) and two
  capacitance pins remain, because ``repair_design`` did not buffer those
  nets. That database was not filled, streamed or signed off.
- The 10 clock pins over 150 ps of slew need smaller leaf clusters or a
  slew limit for the tree builder; the tree was not rebuilt.
