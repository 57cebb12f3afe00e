set design $::env(DESIGN)
set corner $::env(CORNER)

# BLOCK OR MODEL
# The block is timed flat as sign-off times it, one corner a session, but
# without port drivers, as its model is written. The model is timed in a
# wrapper that the check writes, with the clocks, derates and loads of the
# block's constraints and the block's own input arrivals.
if {$::env(SIDE) eq "block"} {
  set ::env(CORNERS) $corner
  source flow/read_views.tcl
  read_db $::env(VIEW_ODB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  set sdc_port_drivers 0
  source constraints/${design}_func.sdc
} else {
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(WRAPPER)
  link_design ${design}_wrapper
  source $::env(WRAPPER_SDC)
}
set figures [open $::env(FIGURES) w]

# MODEL PINS
if {$::env(SIDE) eq "model"} {
  foreach pin [get_pins u_block/*] {
    puts $figures "pin [get_property $pin lib_pin_name] [get_property $pin direction]"
  }
}

# REFERENCE ARRIVALS
# The port budgets count from a register's clock arrival, late for a -max
# delay and early for a -min one.
if {$::env(SIDE) eq "block"} {
  sta::worst_slack_cmd max
  foreach {key pin} [array get ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    puts $figures [format "reference %s %.4f %.4f" $clock \
      [sta::time_sta_ui [$late arrival]] [sta::time_sta_ui [$early arrival]]]
  }
}

# INPUTS
# One figure per port and check, from its worst path that ends at a clocked
# check. A port bounded only by set_max_delay is marked, since that bound
# takes no clock latency.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  foreach {side check} {max setup min hold} {
    set worst {}
    set bounded 0
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 4 -endpoint_path_count 1] {
      if {[$end is_unconstrained]} {
        continue
      }
      if {[$end is_path_delay]} {
        set bounded 1
      } elseif {$worst eq {} || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$worst ne {}} {
      set start [lindex [get_property $worst points] 0]
      puts $figures [format "input %s %s %.4f %.4f" $name $check \
        [sta::time_sta_ui [$worst slack]] [get_property $start arrival]]
    } elseif {$bounded} {
      puts $figures "input $name $check bound"
    } else {
      puts $figures "input $name $check none"
    }
  }
}

# OUTPUTS
# Clock-to-output is the latest arrival at the port after the launching edge,
# clock insertion included.
foreach port [all_outputs] {
  set name [get_full_name $port]
  set worst {}
  set bounded 0
  foreach end [find_timing_paths -to $port -path_delay max -group_path_count 4 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} {
      continue
    }
    if {[$end is_path_delay]} {
      set bounded 1
    } elseif {$worst eq {} || [$end data_arrival_time] > [$worst data_arrival_time]} {
      set worst $end
    }
  }
  if {$worst eq {}} {
    puts $figures "output $name clock_to_output [expr {$bounded ? "bound" : "none"}]"
  } elseif {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [[$worst path] tag] -> clock mark] || $mark ne "^"} {
    puts $figures "output $name clock_to_output launch [[$worst path] tag]"
  } else {
    puts $figures [format "output %s clock_to_output %.4f %.4f" $name \
      [sta::time_sta_ui [$worst data_arrival_time]] [sta::time_sta_ui [$worst slack]]]
  }
}
close $figures
puts "VIEW TIMING DONE"
