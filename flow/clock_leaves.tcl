# The SRAMs block Metal2 to Metal4, so a leaf net with registers on both
# sides of one, north and south, routes around its end, and its far
# registers can see more than the 150 ps of clock slew allowed at typical.
# Where such a register sees more than 150 ps at slow, the registers across
# the SRAM from their leaf buffer move to a copy of that buffer amid them,
# fed from the leaf's own input, so they keep their number of stages. A copy
# on every leaf that crosses an SRAM, whatever its slew, made the copied
# registers by the transpose SRAM core_clk's latest (skew 0.602 ns).
proc copy_clock_leaves {prefix} {
  set block [ord::get_db_block]
  set srams [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
  set leaf_copies 0
  set feeds {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
    set load_masters [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || [llength [lsearch -all $load_masters sg13g2_buf_*]] > 0} {
      continue
    }
    set feed [[$driver findITerm A] getNet]
    if {![string match sg13g2_buf_* [[[[$feed getFirstOutput] getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    foreach sram $srams {
      set box [$sram getBBox]
      if {$driver_x <= [$box xMin] || $driver_x >= [$box xMax]} {
        continue
      }
      set far {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {$x > [$box xMin] && $x < [$box xMax] &&
            (($driver_y < [$box yMin] && $y > [$box yMax]) || ($driver_y > [$box yMax] && $y < [$box yMin]))} {
          lappend far $iterm
        }
      }
      set slews [lmap iterm $far {get_property [sta::find_pin [$iterm getName]] slew_max}]
      if {[llength $far] == 0 || [tcl::mathfunc::max {*}$slews] <= 0.150} {
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap iterm $far {lindex [$iterm getAvgXY] 1}]] / [llength $far]}]
      set y [expr {[tcl::mathop::+ {*}[lmap iterm $far {lindex [$iterm getAvgXY] 2}]] / [llength $far]}]
      set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_${prefix}_leaf_$leaf_copies]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block clknet_${prefix}_leaf_$leaf_copies]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $feed
      [$copy findITerm X] connect $copy_net
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $copy_net
      }
      puts "clock leaf [$net getName]: [llength $far] registers across [$sram getName] moved to [$copy getName]"
      incr leaf_copies
      if {[lsearch -exact $feeds $feed] < 0} {
        lappend feeds $feed
      }
    }
  }
  puts "clock leaf copies: $leaf_copies"

  # A feed that took copies can pass the fanout of 8, and the fanout repair
  # after this would put a weak buffer into the tree. Its loads are shared instead,
  # from one end of their spread to the other, with copies of its driver
  # beside it, fed from the driver's input.
  set feed_copies 0
  foreach feed $feeds {
    set loads [lsearch -all -inline -not -exact [$feed getITerms] [$feed getFirstOutput]]
    if {[llength $loads] <= 8} {
      continue
    }
    set driver [[$feed getFirstOutput] getInst]
    set driver_input [[$driver findITerm A] getNet]
    set shares [expr {([llength $loads] + 7) / 8}]
    if {[llength [$driver_input getITerms]] + $shares - 2 > 8} {
      error "[$driver getName] has [llength $loads] loads, and its own feed has no room for a copy"
    }
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lmap entry [lsort -integer -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] $axis] $iterm}]] {lindex $entry 1}]
    set size [expr {([llength $loads] + $shares - 1) / $shares}]
    lassign [$driver getLocation] x y
    for {set first $size} {$first < [llength $loads]} {incr first $size} {
      set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_${prefix}_feed_$feed_copies]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block clknet_${prefix}_feed_$feed_copies]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $driver_input
      [$copy findITerm X] connect $copy_net
      foreach iterm [lrange $loads $first [expr {$first + $size - 1}]] {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr feed_copies
    }
  }
  puts "clock feed copies: $feed_copies"
  return $leaf_copies
}
