source flow/read_views.tcl
read_db $::env(RESULTS)/8_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(SETUP_DIR)/layer_rc.tcl
set_wire_rc -signal -layers {Metal2 Metal3 Metal4 Metal5}
set_wire_rc -clock -layers {Metal3 Metal4 Metal5}
set_dont_use [split [string trim [read [open $::env(SETUP_DIR)/dont_use.txt]]] "\n"]
set_routing_layers -signal Metal2-Metal5
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The kit has one set of nominal extraction rules. As in sign-off, the slow
# corner takes its capacitance times 1.12 and the fast corner times 0.88,
# the spread of the kit's other rule sets, by the unit of the SPEF file.
set file [open $::env(RESULTS)/8_route.spef]
set nominal [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef $::env(RESULTS)/8_route_$corner.spef
  set file [open $spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $file
  read_spef -corner $corner $spef
}
unset nominal
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# REPAIR
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Each repair runs only where the extracted database misses, because any
# changed cell costs a detailed route over the whole block (about 40 minutes).
global_route -start_incremental
# The fanout count is left out, because it crashes this OpenSTA build.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical > 0} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {[worst_slack -max] < 0.0} {
  repair_timing -setup -repair_tns 100 -skip_pin_swap
}
if {[worst_slack -min] < 0.0} {
  repair_timing -hold -hold_margin 0.04 -max_buffer_percent 2
}
puts "ECO electrical violations before repair: $electrical"

# CHANGED CELLS
# Only new and resized cells may move, so every other cell is locked while
# the placement is legalized.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "ECO cells added or resized: [llength $changed]"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# REROUTE
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "ECO nets rerouted: $rerouted"
global_route -end_incremental
if {[llength $changed] > 0} {
  detailed_route -output_drc $::env(RESULTS)/9_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    detailed_route -output_drc $::env(RESULTS)/9_eco_drc.rpt -droute_end_iter 64 -verbose 1
    incr rounds
  }
}
if {![design_is_routed]} {
  error "nets are left unrouted"
}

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
