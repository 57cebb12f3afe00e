source flow/read_views.tcl
read_db $::env(RESULTS)/9_eco_local.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
  source $::env(SETUP_DIR)/layer_rc_$corner.tcl
}
set_routing_layers -signal Metal2-Metal5
set block [ord::get_db_block]
source flow/wires.tcl

# ANTENNAS
# A session of its own, because the router keeps its copy of the design
# between calls and would take the ECO route's held copies as they were.
# Diodes and jumpers go on the nets that break the rule, and the block is
# routed again with no net held, as the detailed-route stage does.
set signatures {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set signatures [$net getName] [wire_signature [$net getWire]]
  }
}
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route -output_drc $::env(RESULTS)/9_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}
check_antennas
if {![design_is_routed -verbose]} {
  error "nets are left unrouted"
}
set changed 0
dict for {name signature} $signatures {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_signature [$net getWire]] ne $signature} {
    incr changed
  }
}
puts "ECO antenna rounds: $rounds, nets changed: $changed"

# RESULT
report_design_area
global_connect
write_db $::env(RESULTS)/9_eco.odb

# The database is written first, since extraction changes its wires.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS)/9_eco.spef
set file [open $::env(RESULTS)/9_eco.spef]
set nominal [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef $::env(RESULTS)/9_eco_$corner.spef
  set file [open $spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $file
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
