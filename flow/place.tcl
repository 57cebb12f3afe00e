source flow/read_views.tcl
read_db $::env(RESULTS)/4_gpl.odb
read_sdc $::env(SDC)
foreach corner {slow fast} {
  source $::env(SETUP_DIR)/layer_rc_$corner.tcl
}
set_dont_use [split [string trim [read [open $::env(SETUP_DIR)/dont_use.txt]]] "\n"]
source flow/clock_gates.tcl
estimate_parasitics -placement

# ELECTRICAL REPAIR
# The SRAM pins allow 0.6 ns of slew. A fifth of margin keeps them inside it
# after timing repair and legalization have moved their drivers.
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -repair_tns 100

# SRAM DIODES
# Clock pins get theirs at the global route, once the tree has put them on
# their leaf nets.
source flow/macro_diodes.tcl
add_macro_diodes sram_diode_ 0
detailed_placement
optimize_mirroring
check_placement -verbose
report_macro_diodes 0
estimate_parasitics -placement

# REPORTS
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end -corner slow
report_checks -path_delay max -fields {slew cap fanout} -digits 3 -corner slow

global_connect
write_db $::env(RESULTS)/5_place.odb
