proc clock_root {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [expr {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set band_height 60.0

# SCAN FLOPS BY CLOCK AND PLACE
# The flops of fs_clk come first and each clock is swept in bands, so only
# the one chain that holds the change of clock needs a lockup latch.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock ni {fs_clk core_clk}} {
    error "scan flop [$inst getName] has no clock from a port"
  }
  lassign [$inst getLocation] x y
  set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
  set sweep [expr {$band % 2 ? -$x : $x}]
  lappend flops [list [expr {$clock eq "fs_clk" ? 0 : 1}] $band $sweep $inst]
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

# SCAN ENABLE NET
# The clock gates already take scan_en, behind the port buffer.
set enable_net NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set enable_net [[$inst findITerm SCE] getNet]
    break
  }
}

# STITCHING
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]

  # A chain must not end on the first stage of a synchronizer.
  set last [lindex $members end 3]
  if {[string match *_sync.stage1* [$last getName]]} {
    set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
  }

  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$previous_net getITerms] {
    if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      set previous_net [[[$iterm getInst] findITerm X] getNet]
    }
  }
  set previous_clock ""
  foreach member $members {
    lassign $member domain band sweep inst
    set clock_net [[$inst findITerm CLK] getNet]
    if {$previous_clock ne "" && $domain != $previous_domain} {
      # The lockup latch is open while the launching clock is low, which
      # holds the bit for half a period across the change of clock. It sits
      # beside the launching flop, among the other sinks of its clock net.
      set name "scan_lockup_$chain"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_n"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous_net
      lassign [$previous_inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
    }
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $enable_net
    set previous_net [[$inst findITerm Q] getNet]
    set previous_clock $clock_net
    set previous_domain $domain
    set previous_inst $inst
  }

  # The scan output takes the last Q in place of the tie cell of the RTL,
  # behind the port buffer where there is one.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set sink [lindex [$port_net getITerms] 0]
  set driver [$sink getInst]
  if {[string match sg13g2_buf* [[$driver getMaster] getName]]} {
    set sink [$driver findITerm A]
    foreach iterm [[$sink getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      }
    }
  } else {
    set tie $driver
    set sink NULL
  }
  if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
    error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
  }
  set tie_net [[$tie findITerm [expr {[[$tie getMaster] getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
  if {$sink eq "NULL"} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    $port connect $previous_net
  } else {
    $sink disconnect
    $sink connect $previous_net
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan chain $chain: $length flops"
}

# SCAN PORT BUFFERS
# The port buffers were placed before the chains existed, when the scan
# inputs had no load and the scan outputs a tie cell, so most chain ports
# still meet a flop directly. Each gets a buffer at its pin.
set buffer_master [$db findMaster sg13g2_buf_4]
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]] && ![string match scan_out* [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  set name [string map {[ _ ] {}} [$port getName]]_buffer
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set buffered_net [odb::dbNet_create $block ${name}_net]
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered_net
    }
  } else {
    $port disconnect
    $port connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered_net
  lassign [$port getFirstPinLocation] found x y
  $buffer setLocation $x [expr {$y + [ord::microns_to_dbu 5.0]}]
  $buffer setPlacementStatus PLACED
  puts "scan port buffer: $name"
}
