source flow/read_views.tcl
read_db $::env(RESULTS)/7_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
  source $::env(SETUP_DIR)/layer_rc_global_route_$corner.tcl
}

# ENTRY CHECK
# Detailed routing takes about an hour here, so it starts only from a
# global route without overflow and with timing within reach of repair.
set_routing_layers -signal Metal2-Metal5
if {![grt::have_routes]} {
  error "7_grt.odb holds no global route"
}
estimate_parasitics -global_routing
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "entry setup slack %.3f ns, hold slack %.3f ns" $setup_slack $hold_slack]
if {$setup_slack < -0.15 || $hold_slack < -0.05} {
  error "timing is too far from met to route"
}

# DETAILED ROUTE
detailed_route -output_drc $::env(RESULTS)/8_route_drc.rpt -output_maze $::env(RESULTS)/8_route_maze.log \
  -droute_end_iter 64 -verbose 1

# ANTENNAS
# Each repair round reroutes from the first passes, so it runs only while
# the checker still finds a net.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  detailed_route -output_drc $::env(RESULTS)/8_route_drc.rpt -output_maze $::env(RESULTS)/8_route_maze.log \
    -droute_end_iter 64 -verbose 1
  incr rounds
}

if {![design_is_routed]} {
  error "nets are left unrouted"
}
report_design_area

write_db $::env(RESULTS)/8_route.odb
