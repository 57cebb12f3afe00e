source flow/read_views.tcl
read_db $::env(RESULTS)/3_pdn.odb
read_sdc $::env(SDC)
foreach corner {slow fast} {
  source $::env(SETUP_DIR)/layer_rc_$corner.tcl
}
set_dont_use [split [string trim [read [open $::env(SETUP_DIR)/dont_use.txt]]] "\n"]

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
# Timing-driven placement keeps the transform datapaths together. Without it
# repair chained long buffers between them and placement ended 0.46 ns worse.
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# SRAM READ REGISTERS
# SRAM read data arrives late in the cycle and must enter a flop with no
# logic before it, so each such flop is moved next to its data pin. The
# placer would otherwise pull it towards the logic it feeds.
set block [ord::get_db_block]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set row [ord::microns_to_dbu 3.78]
  set halo [ord::microns_to_dbu 5.0]
  foreach iterm [$macro getITerms] {
    if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      continue
    }
    set flop [[lindex $loads 0] getInst]
    lassign [$iterm getAvgXY] found x y
    if {[$macro getOrient] eq "MX"} {
      set y [expr {[$box yMax] + $halo}]
    } else {
      set y [expr {[$box yMin] - $halo - $row}]
    }
    $flop setLocation $x $y
    incr moved
  }
}
puts "SRAM read registers moved to their pins: $moved"

source flow/scan_chains.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns

global_connect
write_db $::env(RESULTS)/4_gpl.odb
