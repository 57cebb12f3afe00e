Runs
====

One row a run that decided something. Figures are those of the stage
reached, at slow_1p08V_125C for setup, with the run's own constraints.
Each run has its own record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 01 first synthesis
     - 676bcbd
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 869,933 (P = 24, no ABC buffers)
     - 01_first_synthesis.rst
   * - 02 first placement
     - ab6e2ad, flow of 609fede
     - placement with repair
     - -0.713
     - -112.3
     - -0.588
     - n/a
     - n/a
     - 1,006,520 after scan
     - 02_first_placement.rst
   * - 03 placement met
     - 78f07fd
     - placement with repair
     - +0.080 (+0.671 func)
     - 0
     - -0.541
     - n/a
     - n/a
     - 1,049,427 after scan
     - 03_placement_met.rst
   * - 04 first route
     - 0e198dc (routing stages before two later edits)
     - GDS
     - +0.427 extracted (flow constraints)
     - 0
     - -0.122 extracted
     - 0
     - 0
     - 2,169,174 with SRAMs
     - 04_first_route.rst
   * - 05 first sign-off
     - layout of run 04, bench of 9726e6a
     - sign-off
     - met (setup, all modes and corners)
     - 0
     - -0.079 (fast)
     - 0
     - 0
     - 2,169,174 with SRAMs
     - 05_first_signoff.rst
   * - 06 clock tree trials
     - 4a62bde, flow of 8521e7e
     - clock tree, two trials
     - +0.138 (flow constraints)
     - 0
     - +0.083
     - n/a
     - n/a
     - 2,188,581 with SRAMs (trial 2)
     - 06_clock_tree.rst
   * - 07 route of the frozen RTL
     - 4a62bde, flow of 03e796e
     - sign-off
     - -0.372 (func, slow, extracted)
     - -2.98
     - +0.115 (fast)
     - 0
     - 0
     - 2,227,351 with SRAMs
     - 07_rtl_freeze_route.rst
   * - 08 capacitance spread in the estimates
     - 4a62bde, trial scripts on the flow of 03e796e
     - global route
     - +0.032 (flow constraints, slow at 1.12)
     - 0
     - +0.148
     - 0
     - n/a
     - 2,232,723 with SRAMs
     - 08_corner_spread_trial.rst
   * - 09 full picture
     - 4a62bde, bench of 5fb5e16
     - RTL simulation, 720x576 B picture and 45 x 3 low-delay picture
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 09_full_picture.rst
   * - 10 closing route
     - 4a62bde, flow of c1da7fa, final stage of d5251f4
     - sign-off, OPEN (clock slew at typical)
     - +0.162 (func, slow, extracted)
     - 0
     - +0.120 (fast)
     - 0
     - 0
     - 2,233,697 with SRAMs
     - 10_closing_route.rst
   * - 11 release build
     - 0516712, sign-off at 6cb1b3b
     - sign-off, PASS; own checks miss core_clk skew, endpoint
       correlation and stage margins
     - +0.249 (func, slow, extracted)
     - 0
     - +0.122 (fast)
     - 0
     - 0
     - 2,236,205 with SRAMs
     - 11_release_build.rst
   * - 12 layer RC trial
     - 1d5f16f on branch layer-rc-run10 (not merged)
     - final database, 4 threads
     - +0.029 (flow, extracted)
     - 0
     - +0.094 (flow)
     - 0
     - 0
     - 2,235,771 with SRAMs
     - 12_layer_rc_trial.rst
   * - 13 leaf-copy build
     - 5fd7cf7
     - detailed route, stopped in the ECO (21 clock nets over fanout 8)
     - +0.214 (flow, global route)
     - 0
     - +0.143 (flow, global route)
     - not recorded
     - 0 after the route
     - 2,239,268 with SRAMs, after the route
     - 13_leaf_copy_build.rst
   * - 14 second release build
     - 6185753, sign-off at 78ee51e
     - sign-off, PASS; own checks miss only the endpoint correlation
     - +0.246 (func, slow, extracted)
     - 0
     - +0.132 (fast)
     - 0
     - 0
     - 2,238,785 with SRAMs
     - 14_release_build.rst
   * - 15 release build with local antenna rounds
     - cc43e70
     - sign-off, PASS; own checks miss only the endpoint correlation
     - +0.304 (func, slow, extracted)
     - 0
     - +0.108 (fast)
     - 0
     - 0
     - 2,238,994 with SRAMs
     - 15_release_build.rst
   * - 16 transition-limit trial
     - cc43e70 with one added line, from run 14's clock tree
     - detailed route, 4 threads
     - +0.473 (flow, slow, extracted)
     - 0
     - +0.150 (global route)
     - 0
     - 0
     - 2,285,979 with SRAMs at the global route
     - 16_transition_limit_trial.rst
   * - 17 clock tree and hold trials
     - trials from run 15's global placement; flow of 230d483 is trial 8
     - global route, 4 to 8 threads
     - +0.060 (trial 8, global route)
     - 0
     - +0.051 (trial 8, global route)
     - 0
     - n/a
     - 2,187,671 with SRAMs at the global route (trial 8)
     - 17_clock_hold_trials.rst
   * - 18 release build with hold repair at its causes
     - 230d483 to the detailed route, 25b5646 from the ECO
     - sign-off, PASS; own checks miss only the endpoint correlation
     - +0.319 (func, slow, extracted)
     - 0
     - +0.066 (fast)
     - 0
     - 0
     - 2,186,169 with SRAMs
     - 18_release_build.rst
   * - 19 build of the release commit at 4 threads
     - 230d483 to the detailed route, 25b5646 from the ECO
     - GDS, 4 threads, no sign-off
     - +0.113 (slow, OpenRCX times 1.12)
     - 0
     - n/a
     - 0
     - 0 (router)
     - same cells as run 18 up to the route
     - 19_four_thread_build.rst
   * - 20 release build of the sequencer mend
     - cf82807, sign-off at 690f769
     - sign-off, OPEN (coverage, tool fault); own checks miss the layer RC and the endpoint correlation
     - +0.472 (func, slow, extracted)
     - 0
     - +0.077 (fast)
     - 0
     - 0
     - 2,187,078 with SRAMs
     - 20_release_build.rst
   * - 21 build of the release commit at 4 threads
     - cf82807
     - GDS, 4 threads, no sign-off
     - same as run 20 at every stage
     - 0
     - n/a
     - 0
     - 0 (router)
     - same cells as run 20
     - 20_release_build.rst
   * - 22 release build with the open-side layer RC
     - 81f52bd
     - sign-off, PASS; own checks miss core_clk skew (0.613 ns) and the endpoint correlation
     - +0.258 (func, slow, extracted)
     - 0
     - +0.043 (fast)
     - 0
     - 0
     - 2,185,978 with SRAMs
     - 22_layer_rc_build.rst
   * - 23 second build of the release commit, after the machine was replaced
     - 81f52bd
     - sign-off, PASS; own checks as run 22
     - +0.258 (func, slow, extracted), same as run 22
     - 0
     - +0.043 (fast)
     - 0
     - 0
     - same cells as run 22
     - 22_layer_rc_build.rst
   * - 24a rebuild of 81f52bd for diagnosis
     - 81f52bd
     - GDS, 8 threads, own extraction only
     - same as run 22
     - 0
     - same as run 22
     - 0
     - 0
     - same cells as run 22
     - 24_route_delay_build.rst
   * - 24b clock-tree trial, trimming on an incremental global route
     - flow trial, not kept
     - global route
     - n/a
     - 0
     - n/a
     - 0
     - n/a
     - 2,190,402 with SRAMs (skew estimate 0.514 ns)
     - 24_route_delay_build.rst
   * - 24c clock-tree trial, route delays
     - flow of 135f199
     - global route
     - +0.063 (global route)
     - 0
     - +0.045
     - 0
     - n/a
     - 2,185,202 with SRAMs (skew estimate 0.459 ns)
     - 24_route_delay_build.rst
   * - 24d release build before the clock-leaf ECO
     - 93cc41e
     - sign-off stopped on clock slew at typical (159.93 ps on 9 pins)
     - n/a
     - 0
     - n/a
     - 0
     - 0
     - 2,232,161 with SRAMs at the global route
     - 24_route_delay_build.rst
   * - 24 release build with route delays in the clock tree
     - 2117fbf
     - sign-off, PASS; own checks miss the endpoint correlation (154) and the detailed-route stage margin
     - +0.580 (func, slow, extracted)
     - 0
     - +0.063 (fast)
     - 0
     - 0
     - 2,232,161 with SRAMs at the global route
     - 24_route_delay_build.rst
   * - 24 rebuilt, antenna check on the GDS
     - 0e053a0
     - GDS; make check-antennas fails on u_pred.u_macro/B_ADDR[7] (244 on Metal3)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 2,232,161 with SRAMs at the global route
     - 25_sram_diodes.rst
   * - 25a first build with SRAM diodes
     - 4c0cfee
     - detailed route, stopped at its entry check (hold -0.065 ns)
     - +0.563 (global route)
     - 0
     - -0.065 (fast, global route)
     - n/a
     - n/a
     - not kept (log replaced by run 25b)
     - 25_sram_diodes.rst
   * - 25b diodes ahead of timing repair
     - 6dde449
     - ECO, stopped by GRT-0183 in its first pass
     - +0.571 (global route)
     - 0
     - +0.042 (global route)
     - 0
     - 0
     - 2,245,827 with SRAMs at the global route
     - 25_sram_diodes.rst
   * - 25 ECO adds diodes only on bare nets
     - 27e436a
     - sign-off, 29 checks pass, record check fails (run not recorded); GDS antenna check passes
     - +0.591 (func, slow, extracted)
     - 0
     - +0.055 (fast)
     - 0
     - 0
     - 2,245,827 with SRAMs at the global route
     - 25_sram_diodes.rst
   * - 26a clock leaves in the global-route session, incremental route
     - 55c146b
     - global route, stopped by EST-0104 in repair_design
     - -0.099 (global route, before repair)
     - n/a
     - -0.080 (before repair)
     - 0
     - n/a
     - n/a
     - 26_eco_hold_build.rst
   * - 26b the same with a full second route
     - 8f79139
     - global route, stopped by EST-0104 in repair_design
     - -0.169 (global route, before repair)
     - n/a
     - -0.045 (before repair)
     - 0
     - n/a
     - n/a
     - 26_eco_hold_build.rst
   * - 26 release build, clock leaves ahead of the global route, ECO hold with buf_1
     - b7f1c31
     - sign-off, PASS with the record; own checks miss the endpoint correlation (148)
     - +0.459 (func, slow, extracted)
     - 0
     - +0.060 (fast)
     - 0
     - 0
     - 2,246,077 with SRAMs at the global route
     - 26_eco_hold_build.rst
