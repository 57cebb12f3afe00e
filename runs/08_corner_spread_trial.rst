Estimates with the sign-off capacitance spread
==============================================

Run 07 missed setup at the slow corner by 0.372 ns. Every stage estimated
with the nominal capacitance of the kit's rules, while sign-off times the
slow corner at 1.12 times the extracted capacitance and the fast corner at
0.88 times it. This trial gave the estimates the same spread, on the power
grid database of run 07 (``3_pdn.odb``), and stopped at the global route.

The stage scripts were copied to ``build/exp3/flow`` and changed in one
place: in place of ``layer_rc.tcl`` and the two ``set_wire_rc`` lines, each
reads the layer values through a procedure that gives the slow corner 1.12
and the fast corner 0.88 times each layer's capacitance, then sets the
signal and clock wire RC for each corner from them. Nothing else changed,
and nothing of the trial is in the flow yet.

.. list-table::
   :header-rows: 1

   * - stage
     - run 07, nominal (ns)
     - trial, spread (ns)
     - design area, run 07 (um2)
     - design area, trial (um2)
   * - placement, setup WNS
     - +0.149
     - +0.014
     - 2,035,077
     - 2,036,225
   * - clock tree, setup / hold
     - +0.167 / +0.093
     - +0.016 / +0.093
     - 2,190,066
     - 2,191,752
   * - global route before repair, setup
     - +0.003
     - -1.207
     - 
     - 
   * - global route after repair, setup / hold
     - +0.125 / +0.126
     - +0.032 / +0.148
     - 2,226,910
     - 2,232,723

Setup is met at the global route with the slow corner's capacitance
raised, for 0.3% more area (2,394 hold buffers against 2,153). Whether it
holds after the detailed route and extraction is not known: the trial was
not routed. The flow's own constraints, which leave ``scan_en`` free, are
the ones repaired here, as in every stage.
