source flow/read_views.tcl
read_db $::env(RESULTS)/8_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
  source $::env(SETUP_DIR)/layer_rc_$corner.tcl
}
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

source flow/wires.tcl

# The detailed router rewrites every routed wire except FIXED ones, and
# reroutes neighbours and clock trunks around a change. A held net gets a
# FIXED copy of its wire for the route, and its own wire back afterwards.
# The decoder's rectangle call has no Tcl form, so the min-area patches are
# read from the opcode stream (opcode 14 and three operands).
proc hold_wire {net} {
  set old [$net getWire]
  set patches {}
  for {set index 0} {$index < [$old length]} {incr index} {
    if {([$old getOpcode $index] & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$old getData [expr {$index + $offset}]}]
    }
  }
  set copy [odb::dbWire_create [$net getBlock]]
  set encoder [odb::dbWireEncoder]
  $encoder begin $copy
  set decoder [odb::dbWireDecoder]
  $decoder begin $old
  set path {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set path [list [$decoder getLayer]]
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      lappend path [$decoder getRule]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$path ne {}} {
        $encoder newPath [lindex $path 0] FIXED {*}[lrange $path 1 end]
        set path {}
      }
      if {$opcode == $odb::dbWireDecoder_POINT} {
        $encoder addPoint {*}[$decoder getPoint]
      } else {
        $encoder addPoint {*}[$decoder getPoint_ext]
      }
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      $encoder addTechVia [$decoder getTechVia]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      $encoder addVia [$decoder getVia]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set patches [lassign $patches patch]
      $encoder addRect {*}$patch
    } elseif {$opcode != $odb::dbWireDecoder_ITERM && $opcode != $odb::dbWireDecoder_BTERM} {
      error "[$net getName]: wire opcode $opcode can't be held"
    }
  }
  $encoder end
  if {[wire_signature $copy] ne [wire_signature $old]} {
    error "[$net getName]: the held copy differs from the wire"
  }
  $old detach
  $copy attach $net
  return $old
}

proc drc_count {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# WIRES AND PINS BEFORE THE ECO
set signatures {}
set pin_sets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set signatures [$net getName] [wire_signature [$net getWire]]
    dict set pin_sets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
}

# REPAIR
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Each repair runs only where the extracted database misses.
global_route -start_incremental
# The fanout count is left out, because it crashes this OpenSTA build.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO electrical violations before repair: $electrical"
if {$electrical > 0} {
  repair_design -slew_margin 10 -cap_margin 10
}

# LEFTOVER SLEW, CAPACITANCE AND FANOUT
# repair_design leaves some routed nets alone, for example an o21ai_1, which
# the kit has in one size only, driving 175 fF, and hold buffers added after
# it can push a net past the fanout of 8. A net that still misses slew or
# capacitance gets a buffer beside its driver, which then drives only that
# buffer. A net over the fanout limit keeps its 7 nearest loads, and a
# buffer amid the others takes the rest.
proc violating_nets {checks report} {
  report_check_types {*}$checks -violators > $report
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)[ \t]+\S+[ \t]+\S+[ \t].*\(VIOLATED\)$} $text] {
    set net [get_nets -of_objects [get_pins $pin]]
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

set buffered 0
foreach net [violating_nets {-max_slew -max_capacitance} $::env(RESULTS)/9_eco_electrical.rpt] {
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts "ECO net [get_full_name $net] has no single driver pin, left to repair_design"
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_electrical_buffer -net_name eco_electrical_net
  incr buffered
}
foreach net [violating_nets {-max_fanout} $::env(RESULTS)/9_eco_fanout.rpt] {
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts "ECO net [get_full_name $net] has no single driver pin, left to repair_design"
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
  }
  set moved [lrange [lsort -integer -index 0 $loads] 7 end]
  set x [expr {[tcl::mathop::+ {*}[lmap load $moved {lindex $load 1}]] / [llength $moved]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $moved {lindex $load 2}]] / [llength $moved]}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins [lmap load $moved {lindex $load 3}] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_fanout_buffer -net_name eco_fanout_net
  incr buffered
}
puts "ECO nets buffered for slew, capacitance or fanout: $buffered"

# TIMING REPAIR
if {[worst_slack -max] < 0.0} {
  repair_timing -setup -repair_tns 100 -skip_pin_swap
}
if {[worst_slack -min] < 0.0} {
  repair_timing -hold -hold_margin 0.04 -max_buffer_percent 2
}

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

# ECO NETS
# Every net on a changed cell, and every net that gained or lost a pin, for
# example the one whose loads repair moved behind a new buffer.
set eco_nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set eco_nets [$net getName] $net
    }
  }
}
dict for {name pins} $pin_sets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [lsort [lmap iterm [$net getITerms] {$iterm getId}]] ne $pins} {
    dict set eco_nets $name $net
  }
}
set length_before 0
dict for {name net} $eco_nets {
  if {[$net getWire] ne "NULL"} {
    set length_before [expr {$length_before + [wire_length [$net getWire]]}]
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# LOCAL ROUTE
# Every routed net is held except the free ones and those with a pin within
# 10 um of a changed cell, which the router may move aside for the new pins.
# Held nets then get their own wires back, unless the router changed them.
# The router keeps its own copy of the design between calls in a session,
# and a later call there would take the held copies as they were, so this
# route is the session's only one.
proc route_locally {free cells report} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 10.0]
  set windows {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set held {}
  set near 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $free [$net getName]]} {
      continue
    }
    set terms [$net getTermBBox]
    set inside 0
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$terms xMin] <= $x1 && [$terms xMax] >= $x0 && [$terms yMin] <= $y1 && [$terms yMax] >= $y0} {
        set inside 1
        break
      }
    }
    if {$inside} {
      incr near
    } else {
      set signature [wire_signature [$net getWire]]
      dict set held [$net getName] [list [hold_wire $net] $signature]
    }
  }
  puts "ECO route: [dict size $free] free nets, $near nets beside the changed cells, [dict size $held] held"

  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  set violations [drc_count $report]
  puts "ECO route: $violations violations"

  set moved {}
  dict for {name kept} $held {
    lassign $kept old signature
    set net [$block findNet $name]
    set copy [$net getWire]
    if {$copy ne "NULL" && [wire_signature $copy] eq $signature} {
      odb::dbWire_destroy $copy
      $old attach $net
    } else {
      lappend moved $name
      odb::dbWire_destroy $old
    }
  }
  puts "ECO route: held nets the router changed: [llength $moved] [lrange $moved 0 9]"
  return $violations
}

set drc_report $::env(RESULTS)/9_eco_drc.rpt
set violations 0
if {[llength $changed] > 0} {
  set violations [route_locally $eco_nets $changed $drc_report]
}

if {$violations > 0} {
  error "the local ECO route left $violations violations"
}
if {![design_is_routed -verbose]} {
  error "nets are left unrouted"
}

# CHANGE REPORT
set length_after 0
dict for {name net} $eco_nets {
  if {[$net getWire] ne "NULL"} {
    set length_after [expr {$length_after + [wire_length [$net getWire]]}]
  }
}
set other 0
set other_names {}
dict for {name signature} $signatures {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $eco_nets $name]} {
    continue
  }
  if {[$net getWire] eq "NULL" || [wire_signature [$net getWire]] ne $signature} {
    incr other
    lappend other_names $name
  }
}
puts [format "ECO nets rerouted: %d, wire %.1f um before, %.1f um after" [dict size $eco_nets] \
  [ord::dbu_to_microns $length_before] [ord::dbu_to_microns $length_after]]
puts "ECO other nets changed: $other [lrange $other_names 0 9]"

# RESULT
report_design_area
global_connect
write_db $::env(RESULTS)/9_eco_local.odb
