source flow/read_views.tcl
read_db $::env(RESULTS)/6_final.odb
set views $::env(VIEWS)
set design $::env(DESIGN)
set view $::env(VIEW)

# ABSTRACT, NETLIST AND PARASITICS
if {$view eq "abstract"} {
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  extract_parasitics -ext_model_file $rules
  write_spef $views/$design.spef
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  write_verilog -include_pwr_gnd $views/${design}_power.v
  exit
}

read_spef $views/$design.spef
set ::clock_tree_built 1

# CONSTRAINTS OF ONE MODE
# The mean clock arrivals that set the port budgets are resolved here, so
# the written constraints stand without the tools that computed them.
if {$view in {func shift}} {
  source constraints/${design}_$view.sdc
  write_sdc -no_timestamp $views/${design}_$view.sdc
  exit
}

# TIMING MODEL OF ONE CORNER
set sdc_port_drivers 0
source constraints/${design}_func.sdc
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
