source flow/read_views.tcl
read_db $::env(RESULTS)/7_grt_leaves.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
  source $::env(SETUP_DIR)/layer_rc_global_route_$corner.tcl
}
set_dont_use [split [string trim [read [open $::env(SETUP_DIR)/dont_use.txt]]] "\n"]

source flow/routing_layers.tcl

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $::env(RESULTS)/7_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ELECTRICAL REPAIR
# The estimate reads a long net's capacitance 0.73 to 1.3 times what
# extraction finds, and a size-1 driver turns that into up to 0.5 ns of
# slack on the net's paths. The kit's own limit of 2.5 ns leaves such
# drivers, so repair here holds every transition to 0.5 ns. This flow-only
# limit is not in the constraints that sign-off reads.
set_max_transition 0.5 [current_design]
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental

# SRAM DIODES
# The clock pins, and the pins that repair has put on new nets. They go in
# ahead of timing repair, which then sees their load and the cells that
# legalization moved for them. Put in after it, they left
# u_tra.u_macro/A_ADDR[7] at -0.065 ns of hold at the fast corner, where
# repair had reached +0.051 ns.
source flow/macro_diodes.tcl
add_macro_diodes sram_diode_grt_ 1
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS)/7_grt_congestion.rpt
estimate_parasitics -global_routing

# TIMING REPAIR
# From this estimate to extraction the hold slack of the release build fell
# by up to 0.077 ns at SRAM inputs and 0.099 ns at registers, 0.086 ns at the
# 99.9th percentile. Every endpoint gets 0.05 ns, and the SRAM inputs 0.10 ns
# through the flow's hold uncertainty at their clock pins. The ECO repairs
# the few registers that fall further on the extracted database.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
global_route -start_incremental

detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS)/7_grt_congestion.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
report_macro_diodes 1
check_antennas
estimate_parasitics -global_routing

# REPORTS
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_latency -clocks {core_clk fs_clk} -scenes slow -digits 3
report_clock_latency -clocks {core_clk fs_clk} -scenes fast -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {slew cap fanout} -digits 3 -scenes slow
report_checks -path_delay min -fields {slew cap fanout} -digits 3 -scenes slow
report_checks -path_delay min -fields {slew cap fanout} -digits 3 -scenes fast

global_connect
write_guides $::env(RESULTS)/7_grt.guide
write_db $::env(RESULTS)/7_grt.odb
