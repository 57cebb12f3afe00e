source flow/read_views.tcl
read_db $::env(RESULTS)/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
  source $::env(SETUP_DIR)/layer_rc_global_route_$corner.tcl
}
source flow/routing_layers.tcl

# CLOCK LEAVES ACROSS AN SRAM
# Copied on a global route of their own, so that the global-route stage
# repairs and routes with them and the ECO after the detailed route has no
# clock change to repair for. This session ends here, because repair_design
# stops on the parasitics that these edits leave behind (EST-0104).
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
source flow/clock_leaves.tcl
copy_clock_leaves grt
detailed_placement
check_placement -verbose

global_connect
write_db $::env(RESULTS)/7_grt_leaves.odb
