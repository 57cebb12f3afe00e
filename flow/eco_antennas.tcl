source flow/read_views.tcl
read_db $::env(RESULTS)/9_eco_antennas.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal Metal2-Metal5
set block [ord::get_db_block]
source flow/wires.tcl

# ANTENNA ROUND
# One round a session, since the local route must be its session's only
# detailed route. Diodes go on the nets that break the rule, those nets are
# routed again with the nets beside the diodes, and every other net is held.
if {![check_antennas]} {
  puts "ECO antennas: none"
  exit
}
# Repair takes the wires off the nets it gives diodes, so every wire is
# measured first.
set signatures {}
set lengths {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set signatures [$net getName] [wire_signature [$net getWire]]
    dict set lengths [$net getName] [wire_length [$net getWire]]
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20

set diodes {}
set free {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend diodes $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set free [$net getName] $net
      }
    }
  }
}
if {[llength $diodes] == 0} {
  error "repair_antennas added no diode for the violations found"
}
puts "ECO antennas: [llength $diodes] diodes on [dict size $free] nets"
set length_before 0
dict for {name net} $free {
  if {[dict exists $lengths $name]} {
    set length_before [expr {$length_before + [dict get $lengths $name]}]
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set violations [route_locally $free $diodes $::env(RESULTS)/9_eco_antennas_drc.rpt]
if {$violations > 0} {
  error "the local antenna route left $violations violations"
}
if {![design_is_routed -verbose]} {
  error "nets are left unrouted"
}

# CHANGE REPORT
set length_after 0
dict for {name net} $free {
  set length_after [expr {$length_after + [wire_length [$net getWire]]}]
}
set other [changed_nets $signatures $free]
puts [format "ECO antenna nets rerouted: %d, wire %.1f um before, %.1f um after" [dict size $free] \
  [ord::dbu_to_microns $length_before] [ord::dbu_to_microns $length_after]]
puts "ECO antenna round, other nets changed: [llength $other] [lrange $other 0 9]"
write_db $::env(RESULTS)/9_eco_antennas.odb
