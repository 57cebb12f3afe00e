# SRAM DIODES
# The wire inside an SRAM takes up to 41% of the kit's cumulative antenna
# ratio of 200 on the GDS, which check_antennas does not see, and an SRAM
# output joins its driver only at the pin's Metal2. A route that climbs
# before it reaches the pin then leaves the gates exposed. Every SRAM
# input, and every gate that an SRAM output drives, gets a diode beside
# it, whatever its route, since a new route moves the exposure to other
# nets. A pin that already has one within 40 um keeps it, since the router
# joins a diode that near on Metal2 or Metal3.
proc diode_targets {with_clocks} {
  set block [ord::get_db_block]
  set targets {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {!$with_clocks && [llength [get_property [sta::find_pin [$iterm getName]] clocks]] > 0} {
          continue
        }
        lappend targets $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] &&
              [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            lappend targets $load
          }
        }
      }
    }
  }
  return $targets
}

proc nearest_diode {iterm} {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Repair that buffers a pin's net leaves the pin's diode on the driver's
# side. Such a diode, on a net with no pin to protect, moves to the pin's
# new net if it lies within reach. Otherwise a new diode goes to the first
# row outside the macro's 5 um halo, below its pin, or to the right of its
# gate, and the caller legalizes it. With keep_far, a pin whose net has a
# diode at any distance keeps it.
proc add_macro_diodes {prefix with_clocks {keep_far 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [ord::microns_to_dbu 40.0]
  set halo [ord::microns_to_dbu 5.0]
  set row [$master getHeight]
  set targets [diode_targets $with_clocks]
  set target_nets {}
  foreach iterm $targets {
    dict set target_nets [[$iterm getNet] getId] 1
  }
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match sram_diode* [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL" || ![dict exists $target_nets [$net getId]]} {
        lappend spares $inst
      }
    }
  }
  set added {}
  set moved 0
  set index 0
  foreach iterm $targets {
    set nearest [nearest_diode $iterm]
    if {$nearest ne "" && ($keep_far || $nearest <= $reach)} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set spare ""
    set spare_distance $reach
    foreach inst $spares {
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$distance <= $spare_distance} {
        set spare $inst
        set spare_distance $distance
      }
    }
    if {$spare ne ""} {
      set spares [lsearch -all -inline -not -exact $spares $spare]
      [$spare findITerm A] disconnect
      [$spare findITerm A] connect [$iterm getNet]
      incr moved
      continue
    }
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] found x y
    if {[[$inst getMaster] isBlock]} {
      if {$y > ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMax] + $halo}]
      } else {
        set y [expr {[$box yMin] - $halo - $row}]
      }
      set x [expr {$x - [$master getWidth] / 2}]
    } else {
      set x [$box xMax]
      set y [$box yMin]
    }
    while {[$block findInst $prefix$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master $prefix$index]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    lappend added $diode
  }
  puts "SRAM diodes: [llength $added] added, $moved moved to a new net"
  return $added
}

proc report_macro_diodes {with_clocks} {
  set reach [ord::microns_to_dbu 40.0]
  set targets [diode_targets $with_clocks]
  set far 0
  set farthest 0
  foreach iterm $targets {
    set nearest [nearest_diode $iterm]
    if {$nearest eq "" || $nearest > $reach} {
      incr far
    }
    if {$nearest ne "" && $nearest > $farthest} {
      set farthest $nearest
    }
  }
  puts [format "SRAM diodes: %d pins and gates, %d without a diode within 40 um, farthest diode %.1f um" \
    [llength $targets] $far [ord::dbu_to_microns $farthest]]
  return $far
}
