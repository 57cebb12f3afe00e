source flow/read_views.tcl
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS)/4_gpl.odb"}]
read_sdc $::env(SDC)
set block [ord::get_db_block]
set faults 0

# UNCONSTRAINED ENDPOINTS
set report $::env(RESULTS)/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  puts "FAIL timing set-up, see $report"
  incr faults
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$inst getOrient] ni {R0 MX}} {
    puts "FAIL macro $name is turned to [$inst getOrient]"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name leaves the core"
    incr faults
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr faults
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL macros [$first getName] and [$second getName] overlap"
      incr faults
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      incr faults
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FAIL grid of $net: $message"
    incr faults
  }
}

if {$faults} {
  error "$faults CI check faults"
}
puts "CI CHECKS PASS"
