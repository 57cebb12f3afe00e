set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set database $::env(DATABASE)
set spef $::env(PARASITICS)
if {$spef ne "estimate" && (![file isfile $spef] || [file size $spef] == 0)} {
  error "SPEF '$spef' not found or empty, PARASITICS takes a SPEF or estimate"
}

# VIEWS AT THE TYPICAL CORNER
read_db $database
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      read_liberty $kit/sg13g2_sram/lib/[$master getName]_typ_1p20V_25C.lib
    }
  }
}

# CLOCK TREE
# Before the tree is built, the ungated flops, the clock gates and the SRAMs
# hang on the core_clk port itself.
set port_loads [llength [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms]]
set ::clock_tree_built [expr {$port_loads <= 4}]
if {$::clock_tree_built} {
  puts "core_clk port drives $port_loads pins, clock tree built"
  puts "clock power counts the clock gates and the tree buffers"
} else {
  puts "core_clk port drives $port_loads pins, clock tree not built"
  puts "clock power counts the clock gates only, and the nets driven by the clock ports count nowhere"
}
source constraints/me_transform_func.sdc

# PARASITICS
source $::env(SETUP_DIR)/layer_rc.tcl
set_wire_rc -signal -layers {Metal2 Metal3 Metal4 Metal5}
set_wire_rc -clock -layers {Metal3 Metal4 Metal5}
if {$spef ne "estimate"} {
  read_spef $spef
  puts "parasitics from $spef"

  # A driver on a net without loads, such as a clock-tree dummy load, has no
  # wire to extract, so only nets with two or more pins are counted.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {[regexp -all -line {^Found [0-9]+ (partially )?unannotated drivers\.$} $report] != 2} {
    error "report_parasitic_annotation not understood"
  }
  set unannotated {}
  foreach line [split $report "\n"] {
    if {[string trim $line] ne "" && ![string match Found* $line]} {
      dict set unannotated [string map {\\ {}} [string trim $line]] 1
    }
  }
  set nets 0
  set missing 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    incr nets
    foreach pin [concat [$net getITerms] [$net getBTerms]] {
      if {[dict exists $unannotated [string map {\\ {}} [$pin getName]]]} {
        incr missing
        break
      }
    }
  }
  puts "parasitics annotate [expr {$nets - $missing}] of $nets nets with loads"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "parasitics estimated from the global route"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}

# WINDOWS
# design_power gives internal, switching, leakage and total for the whole
# design, then for the sequential, combinational, clock, macro and pad groups.
proc window_power {name activity} {
  read_saif -scope idle_power_tb/bench/dut $activity
  report_activity_annotation
  report_power -digits 4
  set figures [sta::design_power [sta::cmd_scene]]
  set total [lindex $figures 3]
  set sequential [lindex $figures 7]
  set combinational [lindex $figures 11]
  set clock [lindex $figures 15]
  set macro [lindex $figures 19]
  set pad [lindex $figures 23]
  set cells [expr {$total - $macro - $pad}]
  puts [format "POWER %s clock %.4f sequential %.4f combinational %.4f cells %.4f macro %.4f mW" \
    $name [expr {$clock * 1e3}] [expr {$sequential * 1e3}] [expr {$combinational * 1e3}] \
    [expr {$cells * 1e3}] [expr {$macro * 1e3}]]
  return $cells
}

set full [window_power full $::env(FULL_ACTIVITY)]
set idle [window_power idle $::env(IDLE_ACTIVITY)]
if {$full <= 0.0} {
  error "no standard-cell power under full load"
}
puts [format "RATIO %.4f" [expr {$idle / $full}]]
