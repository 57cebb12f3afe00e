source flow/read_views.tcl
read_db $::env(RESULTS)/5_place.odb
read_sdc $::env(SDC)
foreach corner {slow fast} {
  source $::env(SETUP_DIR)/layer_rc_$corner.tcl
}
set_dont_use [split [string trim [read [open $::env(SETUP_DIR)/dont_use.txt]]] "\n"]

# CLOCK TREE
# The kit's Liberty allows a fanout of 8 on every output, clock buffers too,
# so leaf clusters hold 8 sinks at most. Trunk repeaters every 300 um gave
# 0.6 ns less insertion delay at the slow corner than every 100 um. The
# SRAM clock pins stay sinks of the core_clk tree.
set clock_buffers [lsearch -all -inline [split [string trim [read [open $::env(SETUP_DIR)/clock_cells.txt]]] "\n"] sg13g2_buf_*]
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 300 -repair_clock_nets

# GATED TREE ROOTS
# The tree builder puts the root buffer of each gated tree amid its registers,
# so the clock gate, which the kit has in one weak size, drives the long wire
# to it. Each root buffer moves beside its gate, and a buffer drives the wire.
set block [ord::get_db_block]
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_clock [$gate findITerm GCLK]
  set loads [lsearch -all -inline -not -exact [[$gated_clock getNet] getITerms] $gated_clock]
  if {[llength $loads] != 1} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  if {![string match clkbuf_* [$root getName]]} {
    continue
  }
  lassign [$gate getLocation] x y
  $root setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
}

# CLOCK ROOTS
# The constraints drive each clock port with sg13g2_buf_4, which would
# otherwise drive the long wire to the tree's root buffer amid the sinks.
# The root buffer moves beside the pin and drives that wire itself.
set core [$block getCoreArea]
set inside [ord::microns_to_dbu 10.0]
foreach clock_port {core_clk fs_clk} {
  set port [$block findBTerm $clock_port]
  set loads [[$port getNet] getITerms]
  lassign [$port getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin] + $inside), [$core xMax] - $inside)}]
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$first getMaster] getName]]} {
    $first setLocation $x $y
  } else {
    puts "$clock_port drives [llength $loads] pins: [lmap load $loads {[$load getInst] getName}]"
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [[$port getNet] getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${clock_port}_root -net_name ${clock_port}_root
  }
}

# CLOCK FANOUT
# The roots of the small FIFO trees come out with 16 loads. Their loads are
# split, from west to east, between new buffers of 8 loads each.
foreach driver [get_cells clkbuf_*] {
  set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction==output"]]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list $x $y $pin]
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set x [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
    set y [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2}]
    set pins {}
    foreach load $group {
      lappend pins [lindex $load 2]
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_split -net_name clknet_split
  }
}

# FAR LEAF LOADS
# The leaves of a gated tree with few registers can reach 300 to 600 um
# from their buffer, and at the end of such a wire a register clock pin
# had 160 ps of slew at the typical corner, against 150. Registers and gates
# more than 150 um from their leaf buffer are split into groups of at most
# 8 within 100 um, and each group gets a copy of its leaf buffer amid it,
# fed from the leaf's own input. A buffer in series after the leaf added
# about 0.1 ns to branches the tree builder had already balanced, and made
# a far register the latest sink of core_clk. SRAM clock pins stay on their
# leaf, so that the latest sinks of the tree keep their delay.
proc split_far_loads {loads} {
  set span [ord::microns_to_dbu 100]
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  set x_span [expr {[lindex $xs end] - [lindex $xs 0]}]
  set y_span [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $loads] == 1 || ([llength $loads] <= 8 && max($x_span, $y_span) <= $span)} {
    return [list $loads]
  }
  set axis [expr {$x_span >= $y_span ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [split_far_loads [lrange $loads 0 [expr {$half - 1}]]] [split_far_loads [lrange $loads $half end]]]
}

set far_distance [ord::microns_to_dbu 150]
set far_leaves {}
foreach driver [get_cells -filter "ref_name=~sg13g2_buf_*"] {
  set output [get_pins -of_objects $driver -filter "direction==output"]
  set net [get_nets -quiet -of_objects $output]
  if {$net eq ""} {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [[sta::sta_to_db_pin $output] getAvgXY] found driver_x driver_y
  set far_loads {}
  set leaf 1
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    if {![$master isBlock] && abs($x - $driver_x) + abs($y - $driver_y) > $far_distance} {
      lappend far_loads [list $x $y $pin]
    }
  }
  if {$leaf && [llength $far_loads] > 0} {
    lappend far_leaves [list $net $far_loads]
  }
}

set block [ord::get_db_block]

# A copy of a clock buffer, placed at x y and fed from the given net, takes
# over the given load pins on a net of its own.
proc copy_clock_buffer {master input x y name pins} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block $master clkbuf_$name]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block clknet_$name]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm X] connect $copy_net
  foreach pin $pins {
    $pin disconnect
    $pin connect $copy_net
  }
}

set far_copies 0
foreach leaf $far_leaves {
  lassign $leaf net far_loads
  set leaf_buffer [[sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction==output"]] getInst]
  set leaf_input [[$leaf_buffer findITerm A] getNet]
  set feed [$leaf_input getFirstOutput]

  # A leaf fed straight by a clock gate would hand the gate, which the kit
  # has in one weak size, a second long wire.
  if {$feed eq "NULL" || ![string match sg13g2_buf_* [[[$feed getInst] getMaster] getName]]} {
    error "far leaf [$leaf_buffer getName] is not fed by a buffer"
  }
  # The copy sits halfway between the feed and its group, so that the feed
  # and the copy each drive half of the long wire. A copy amid its group left
  # the whole wire on the feed and made these the latest branches.
  lassign [[$feed getInst] getLocation] feed_x feed_y
  foreach group [split_far_loads $far_loads] {
    set x [expr {([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group] + $feed_x) / 2}]
    set y [expr {([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] + $feed_y) / 2}]

    set pins [lmap load $group {sta::sta_to_db_pin [lindex $load 2]}]
    copy_clock_buffer [$leaf_buffer getMaster] $leaf_input $x $y far_$far_copies $pins
    incr far_copies
  }
}
puts "far leaf loads: [llength $far_leaves] leaves, $far_copies leaf copies"

# FEED FANOUT
# A feed that took copies can pass the kit's fanout of 8. Its loads are then
# shared, from one end of their spread to the other, with copies of its
# driver beside it, fed from the driver's input, so every sink keeps its
# number of stages.
set feed_copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
  if {[llength $loads] <= 8} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set driver_input [[$driver findITerm A] getNet]
  set shares [expr {([llength $loads] + 7) / 8}]
  if {[llength [$driver_input getITerms]] + $shares - 2 > 8} {
    error "[$driver getName] has [llength $loads] loads, and its own feed has no room for a copy"
  }
  set xs [lmap load $loads {lindex [$load getAvgXY] 1}]
  set ys [lmap load $loads {lindex [$load getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lmap entry [lsort -integer -index 0 [lmap load $loads {list [lindex [$load getAvgXY] $axis] $load}]] {lindex $entry 1}]
  set size [expr {([llength $loads] + $shares - 1) / $shares}]
  lassign [$driver getLocation] x y
  for {set first $size} {$first < [llength $loads]} {incr first $size} {
    set pins [lrange $loads $first [expr {$first + $size - 1}]]
    copy_clock_buffer [$driver getMaster] $driver_input $x $y feed_$feed_copies $pins
    incr feed_copies
  }
}
puts "feed fanout: $feed_copies driver copies"
source flow/scan_order.tcl
detailed_placement

# PROPAGATED CLOCKS
# The port budgets count from the mean clock arrival, which exists only now
# that the tree is built, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency -clocks {core_clk fs_clk} -scenes slow -digits 3
report_clock_latency -clocks {core_clk fs_clk} -scenes fast -digits 3

# CLOCK ARRIVALS
# The branches are trimmed on the latest arrival of core_clk at the slow
# corner, estimated from placement, plus the route delay of each clock pin.
proc late_clock_arrival {pin} {
  set arrival 0.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
      set arrival [expr {max($arrival, [$path arrival] * 1e9)}]
    }
  }
  $paths finish
  return $arrival
}

# ROUTE DELAY
# The SRAMs block Metal2 to Metal4, so a clock net that crosses one north
# to south has no vertical layer over it and routes around it. Nets of the
# coarse array's gated trees that cross the decimated-window SRAM took two
# to four times the capacitance of a placement estimate, so their branch
# looked early here, was padded, and ended the latest of the tree. The
# design is routed once, and each clock pin keeps the difference between
# its arrival on that route and on the placement estimate.
source flow/routing_layers.tcl
foreach corner {slow fast} {
  source $::env(SETUP_DIR)/layer_rc_global_route_$corner.tcl
}
global_route -congestion_iterations 50
estimate_parasitics -global_routing
sta::worst_slack_cmd max
set route_delays {}
foreach pin [sta::all_registers -clock_pins] {
  dict set route_delays [get_full_name $pin] [late_clock_arrival $pin]
}
foreach corner {slow fast} {
  source $::env(SETUP_DIR)/layer_rc_$corner.tcl
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
  dict set route_delays [get_full_name $pin] [expr {[dict get $route_delays [get_full_name $pin]] - [late_clock_arrival $pin]}]
}

proc clock_arrival {pin} {
  set name [get_full_name $pin]
  set route_delay [expr {[dict exists $::route_delays $name] ? [dict get $::route_delays $name] : 0.0}]
  return [expr {[late_clock_arrival $pin] + $route_delay}]
}

# Register and SRAM clock pins below a clock net, through buffers and gates
proc clock_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm X] getNet]]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

proc register_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match RM_IHPSG13_* $master] && ![string match sg13g2_slgcp_* $master]} {
      set arrival [clock_arrival $pin]
      if {$arrival > 0.0} {
        dict set arrivals [get_full_name $pin] $arrival
      }
    }
  }
  return $arrivals
}

# Clock buffers and gates with the register clock pins below each
proc clock_branches {arrivals} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set input [$inst findITerm CLK]
      set output [$inst findITerm GCLK]
    } elseif {[string match sg13g2_buf_* $master] && [[$inst findITerm X] getNet] ne "NULL" &&
              [[[$inst findITerm X] getNet] getSigType] eq "CLOCK"} {
      set input [$inst findITerm A]
      set output [$inst findITerm X]
    } else {
      continue
    }
    if {[[$input getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    set sinks [clock_sinks [$output getNet]]
    if {[llength [lsearch -all -glob $sinks *.u_macro/*]] > 0} {
      continue
    }
    set sinks [lsearch -all -inline -not [lmap sink $sinks {expr {[dict exists $arrivals $sink] ? $sink : ""}}] ""]
    if {[llength $sinks] > 0} {
      lappend branches [list $inst $input $sinks]
    }
  }
  return $branches
}

proc arrival_range {arrivals sinks} {
  set times [lmap sink $sinks {dict get $arrivals $sink}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set arrivals [register_arrivals]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
puts [format "register clock pins at slow: earliest %.3f ns, latest %.3f ns" $earliest $latest]

# LATE BRANCHES
# The tree is held to a spread of 0.36 ns between the earliest and latest
# register at this stage. A buffer that is the only load of another buffer
# only pads its branch. It is taken out of the latest branch first, while
# every sink below it stays no earlier than the earliest register. A gated
# tree keeps its root buffer, since its driver is the gate.
set spread 0.36
set taken 0
while 1 {
  set best ""
  set best_latest 0.0
  foreach branch [clock_branches $arrivals] {
    lassign $branch buffer input sinks
    set feed [$input getNet]
    set driver [[$feed getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [llength [$feed getITerms]] != 2 ||
        ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set delay [expr {[late_clock_arrival [get_pins [$buffer getName]/X]] - [late_clock_arrival [get_pins [$buffer getName]/A]]}]
    lassign [arrival_range $arrivals $sinks] first last
    if {$last > $earliest + $spread && $first - $delay >= $earliest && $last > $best_latest} {
      set best [list $buffer $sinks]
      set best_latest $last
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best buffer sinks
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  puts "late branch: [$buffer getName] taken out above [llength $sinks] sinks"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr taken
  sta::worst_slack_cmd max
  foreach sink $sinks {
    dict set arrivals $sink [clock_arrival [get_pins $sink]]
  }
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
puts [format "late branches: %d padding buffers taken out, latest register %.3f ns" $taken $latest]

# EARLY BRANCHES
# A branch with a register more than the spread before the latest register
# gets a buffer in front of its buffer or clock gate, the largest such
# branch first, as long as its own latest register then stays 0.05 ns ahead
# of the latest of the tree. This raises the floor that the SRAM clock pins
# are brought down to below. Branches that clock a register behind a gate
# enable keep their delay, because a gate takes its clock ahead of its own
# tree and the enable path has the shortest window of the design.
estimate_parasitics -placement
set enable_sources {}
foreach cell [get_fanin -to [get_pins -of_objects [get_cells -filter "ref_name=~sg13g2_slgcp_*"] -filter "name==GATE"] \
  -startpoints_only -only_cells] {
  dict set enable_sources [get_full_name $cell] 1
}
set arrivals [register_arrivals]
set padded 0
while {$padded < 40} {
  set best ""
  foreach branch [clock_branches $arrivals] {
    lassign $branch inst input sinks
    set enable_source 0
    foreach sink $sinks {
      if {[dict exists $enable_sources [file dirname $sink]]} {
        set enable_source 1
      }
    }
    if {$enable_source} {
      continue
    }
    lassign [arrival_range $arrivals $sinks] first last
    if {$first < $latest - $spread && $last + 0.12 <= $latest - 0.05 &&
        ($best eq "" || [llength $sinks] > [llength [lindex $best 2]])} {
      set best $branch
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best inst input sinks
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [[$input getNet] getName]] \
    -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_early -net_name clknet_early
  incr padded
  sta::worst_slack_cmd max
  foreach sink $sinks {
    dict set arrivals $sink [clock_arrival [get_pins $sink]]
  }
  lassign [arrival_range $arrivals $sinks] first last
  puts [format "early branch: buffer before %s, %d sinks now %.3f to %.3f ns" [$inst getName] [llength $sinks] $first $last]
}
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
puts [format "early branches: %d buffers added, earliest register %.3f ns" $padded $earliest]

# SRAM CLOCK PINS
# The tree builder pads every SRAM clock pin with a chain of delay buffers
# up to the mean register latency, and each SRAM input then needs delay
# cells for its hold of up to 0.75 ns. Buffers are taken out of each pin's
# own chain, from the SRAM end, while the pin stays no earlier than the
# earliest register. The skew stays set by the registers, the tree meets
# part of the SRAM hold, and the read paths gain setup.
set sram_nets {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~RM_IHPSG13_*"] -filter "name=~*_CLK"] {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] eq "CLOCK" && [lsearch -exact $sram_nets $net] < 0} {
    lappend sram_nets $net
  }
}
foreach sram_net $sram_nets {
  set clock_pins [lsearch -all -inline -not -exact [$sram_net getITerms] [$sram_net getFirstOutput]]
  set names [join [lmap iterm $clock_pins {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] ", "]
  set chain {}
  set net $sram_net
  while 1 {
    set driver [[$net getFirstOutput] getInst]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$net eq $sram_net && [llength [lsearch -all -inline -not [lmap iterm $clock_pins {[[$iterm getInst] getMaster] isBlock}] 1]] > 0} {
      break
    }
    if {($net ne $sram_net && $loads != 1) || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  set spare [expr {[clock_arrival [get_pins [lindex [split $names ,] 0]]] - $earliest}]
  set taken 0
  foreach buffer $chain {
    set delay [expr {[late_clock_arrival [get_pins [$buffer getName]/X]] - [late_clock_arrival [get_pins [$buffer getName]/A]]}]
    if {$delay > $spare} {
      break
    }
    set spare [expr {$spare - $delay}]
    incr taken
  }
  if {$taken == 0} {
    continue
  }
  set feed [[[lindex $chain [expr {$taken - 1}]] findITerm A] getNet]
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $feed
  }
  foreach buffer [lrange $chain 0 [expr {$taken - 1}]] {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  puts [format "%s: %d of %d chain buffers taken out, %.3f ns above the earliest register left" \
    $names $taken [llength $chain] $spare]
}
estimate_parasitics -placement
report_clock_latency -clocks core_clk -scenes slow -digits 3

# TIMING REPAIR
# The hold margin covers the step from estimated to extracted wires. The
# SRAM inputs get twice the margin through the flow's hold uncertainty at
# their clock pins.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_latency -clocks {core_clk fs_clk} -scenes slow -digits 3
report_clock_latency -clocks {core_clk fs_clk} -scenes fast -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -fields {slew cap fanout} -digits 3 -scenes slow
report_checks -path_delay min -fields {slew cap fanout} -digits 3 -scenes fast
report_checks -path_delay max -fields {slew cap fanout} -digits 3 -scenes slow

global_connect
write_db $::env(RESULTS)/6_cts.odb
