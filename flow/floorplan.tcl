source flow/read_views.tcl
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC)

# NETLIST CLEAN-UP
set cells_with_buffers [llength [get_cells *]]
remove_buffers
set cells_without_buffers [llength [get_cells *]]
puts "cells with ABC buffers $cells_with_buffers, without $cells_without_buffers"

# SCAN REPLACEMENT
# scan_replace crashes once the power grid exists, so it runs here, and the
# core is then sized on the scan flops.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# OUTLINE
# Fixed at RTL freeze (commit 4a62bde), where the scan netlist's cells and the
# SRAMs filled 53% of the core. The die is 3:2 and the core is inset by 32
# sites and 4 rows on every side.
set die_width 2370.24
set die_height 1580.04
set margin_x 15.36
set margin_y 15.12
set core_width [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(SETUP_DIR)/tracks.tcl
set_routing_layers -signal Metal2-Metal5

# TIE CELLS
# Every flop of the kit has a reset pin, so each register without a reset in
# the RTL gets a tie cell of its own beside it.
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

source flow/macros.tcl
source flow/pins.tcl

write_db $::env(RESULTS)/2_floorplan.odb
