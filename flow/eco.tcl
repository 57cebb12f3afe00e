source flow/read_views.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "8_route"}]
read_db $::env(RESULTS)/$eco_input.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
# The flow's extra hold uncertainty at the SRAM clock pins covers the step
# from estimated to extracted wires, which the ECO does not take, so the
# ECO repairs to the hold of the signed-off constraints.
unset_clock_uncertainty -hold [get_pins u_*.u_macro/?_CLK]
foreach corner {slow fast} {
  source $::env(SETUP_DIR)/layer_rc_$corner.tcl
}
set_dont_use [split [string trim [read [open $::env(SETUP_DIR)/dont_use.txt]]] "\n"]
set_routing_layers -signal Metal2-Metal5
set block [ord::get_db_block]

source flow/wires.tcl

# EXTRACTED PARASITICS
read_corner_spefs $eco_input
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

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

# CLOCK LEAVES ACROSS AN SRAM
# The global route copies the leaves that its estimate shows over the
# limit. A leaf that passes it only on extracted wires is copied here, and
# the ECO then runs a second pass on the extraction of the first, since the
# copy's wires have none here and the hold of its registers is seen only
# there.
source flow/clock_leaves.tcl
puts "ECO clock leaf copies: [copy_clock_leaves eco]"

# The fanout count is left out, because it crashes this OpenSTA build.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO electrical violations before repair: $electrical"
# repair_design counts antenna diodes as loads, as the kit's default fanout
# limit of 8 applies whatever the constraints set. On the release build of
# commit 230d483 it split a clock-gate enable net of 7 gates and 6 diodes
# with a sg13g2_buf_1, which missed setup by 0.54 ns. Nets that pass 8
# loads only through their diodes are held from it, and fanout is left to
# the count below, which leaves diodes out as sign-off does.
if {$electrical > 0} {
  set held {}
  foreach net [$block getNets] {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[[$iterm getInst] getMaster] getType] : [continue]}}]
    if {[llength $loads] > 8 && [llength [lsearch -all -not -exact $loads CORE_ANTENNACELL]] <= 8} {
      lappend held [get_nets [$net getName]]
    }
  }
  puts "ECO nets over 8 loads only through antenna diodes, held from repair_design: [llength $held]"
  if {[llength $held] > 0} {
    set_dont_touch $held
  }
  repair_design -slew_margin 10 -cap_margin 10
  if {[llength $held] > 0} {
    unset_dont_touch $held
  }
}

# LEFTOVER SLEW, CAPACITANCE AND FANOUT
# repair_design leaves some routed nets alone, for example an o21ai_1, which
# the kit has in one size only, driving 175 fF, and hold buffers added after
# it can push a net past the fanout of 8. A net that still misses slew or
# capacitance gets a buffer beside its driver, which then drives only that
# buffer. A net over the fanout limit keeps its 7 nearest loads, and a
# buffer amid the others takes the rest. Antenna diodes are not loads and
# stay on the driver's net.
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
foreach violator [fanout_violators 8] {
  lassign $violator net drivers loads
  if {[llength $drivers] != 1} {
    puts "ECO net [$net getName] has no single driver pin, left to repair_design"
    continue
  }
  lassign [[lindex $drivers 0] getAvgXY] found driver_x driver_y
  set distances {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend distances [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y [sta::find_pin [$iterm getName]]]
  }
  set moved [lrange [lsort -integer -index 0 $distances] 7 end]
  set x [expr {[tcl::mathop::+ {*}[lmap load $moved {lindex $load 1}]] / [llength $moved]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $moved {lindex $load 2}]] / [llength $moved]}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] -load_pins [lmap load $moved {lindex $load 3}] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_fanout_buffer -net_name eco_fanout_net
  incr buffered
}
puts "ECO nets buffered for slew, capacitance or fanout: $buffered"

# TIMING REPAIR
if {[worst_slack -max] < 0.0} {
  repair_timing -setup -repair_tns 100 -skip_pin_swap
}
# A hold buffer added here takes its delay from the endpoint's setup slack
# after the detailed route, where the stage margin has to cover it. The
# resizer picks the buffer with the most delay for its area, which is
# sg13g2_dlygate4sd3_1 (0.24 ns at fast, 0.54 ns or more at slow) for a
# miss of any size, so the delay cells are held from it and a miss gets
# sg13g2_buf_1 stages (0.04 and 0.07 ns).
if {[worst_slack -min] < 0.0} {
  set_dont_use [get_lib_cells sg13g2_dlygate*]
  repair_timing -hold -hold_margin 0.04 -max_buffer_percent 2
}

# SRAM DIODES
# Hold buffers at SRAM inputs put the pins on new nets, which get a diode.
# A pin whose diode legalization left beyond 40 um keeps it here, since
# among the locked cells a new diode lands as far away. On the first build
# with diodes the ECO added 115 of them, 99 pins stayed beyond 40 um, and
# the incremental global route then stopped on a clock root (GRT-0183).
source flow/macro_diodes.tcl
add_macro_diodes sram_diode_eco_ 1 1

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
report_macro_diodes 1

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
set other [changed_nets $signatures $eco_nets]
puts [format "ECO nets rerouted: %d, wire %.1f um before, %.1f um after" [dict size $eco_nets] \
  [ord::dbu_to_microns $length_before] [ord::dbu_to_microns $length_after]]
puts "ECO other nets changed: [llength $other] [lrange $other 0 9]"

# RESULT
report_design_area
global_connect
write_db $::env(RESULTS)/9_eco_local.odb
