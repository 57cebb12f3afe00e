source /opt/signoff/sdc.tcl

# CLOCKS
if {$sdc_mode eq "func"} {
  create_clock -name core_clk -period 8.474 [get_ports core_clk]
  create_clock -name fs_clk -period 9.259 [get_ports fs_clk]
} else {
  create_clock -name core_clk -period 40.0 [get_ports core_clk]
  create_clock -name fs_clk -period 40.0 [get_ports fs_clk]
}
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.28 [get_clocks fs_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fs_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk fs_clk}]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST INPUTS
# The flow leaves these free, so that repair also sees the shift paths.
if {$sdc_hold_test_inputs} {
  if {$sdc_mode eq "func"} {
    # Functional operation holds scan shift off and the reset synchronizers in use
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  } else {
    # Scan shift with the reset synchronizers bypassed
    set_case_analysis 1 [get_ports {scan_en test_mode}]
  }
}

# DRIVERS AND LOADS
# The block's timing model is written without the drivers, because the
# chip's own drivers replace them there.
if {![info exists sdc_port_drivers] || $sdc_port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports {fill_ready req_valid req_data* recon_valid recon_data* recon_first}]
set_max_fanout 8 [current_design]

# EAST PORTS ON CORE_CLK
set core_outside [at_mean_arrival core_clk]
set east_inputs [get_ports {cmd_valid cmd_data* coef_ready}]
set east_outputs [get_ports {cmd_ready coef_valid coef_data* coef_last}]
if {$sdc_mode eq "func"} {
  set east_delay 3.4
} else {
  set east_delay 10.0
}
set_input_delay {*}$core_outside -max $east_delay $east_inputs
set_input_delay {*}$core_outside -min 0.0 $east_inputs
set_output_delay {*}$core_outside -max $east_delay $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# WEST PORTS ON FS_CLK
set fs_outside [at_mean_arrival fs_clk]
set west_inputs [get_ports {fill_valid fill_data* req_ready recon_ready}]
set west_outputs [get_ports {fill_ready req_valid req_data* recon_valid recon_data* recon_first}]
if {$sdc_mode eq "func"} {
  set west_delay 5.1
} else {
  set west_delay 10.0
}
set_input_delay {*}$fs_outside -max $west_delay $west_inputs
set_input_delay {*}$fs_outside -min 0.0 $west_inputs
set_output_delay {*}$fs_outside -max $west_delay $west_outputs
set_output_delay {*}$fs_outside -min 0.0 $west_outputs

# SCAN PORTS ON CORE_CLK
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set scan_outputs [get_ports {scan_out*}]
if {$sdc_mode eq "func"} {
  set scan_delay 0.0
} else {
  set scan_delay 10.0
}
if {$sdc_mode eq "func" && $sdc_hold_test_inputs} {
  # In functional sign-off the tester is idle and the chain ports carry no
  # data, so they get no budget. They are bounded like the resets, so that
  # every path through them stays timed.
  set chain_inputs [get_ports scan_in*]
  set chain_outputs [get_ports scan_out*]
  set_input_delay {*}$core_outside -max $scan_delay [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
  set_max_delay 8.0 -ignore_clock_latency -from $chain_inputs
  set_false_path -hold -from $chain_inputs
  set_max_delay 8.0 -ignore_clock_latency -to $chain_outputs
  set_false_path -hold -to $chain_outputs
} else {
  set_input_delay {*}$core_outside -max $scan_delay $scan_inputs
  set_input_delay {*}$core_outside -min 0.0 $scan_inputs
  set_output_delay {*}$core_outside -max $scan_delay $scan_outputs
  set_output_delay {*}$core_outside -min 0.0 $scan_outputs
}

# The flow leaves scan_en free and so times shift paths at the functional
# periods. Scan ports then count against both clocks, and the pairs of
# different clocks are cut, because shift runs the two clocks in phase.
if {!$sdc_hold_test_inputs} {
  set_input_delay {*}$fs_outside -max $scan_delay -add_delay $scan_inputs
  set_input_delay {*}$fs_outside -min 0.0 -add_delay $scan_inputs
  set_output_delay {*}$fs_outside -max $scan_delay -add_delay $scan_outputs
  set_output_delay {*}$fs_outside -min 0.0 -add_delay $scan_outputs
  set_false_path -from [get_clocks core_clk] -through $scan_inputs -to [get_clocks fs_clk]
  set_false_path -from [get_clocks fs_clk] -through $scan_inputs -to [get_clocks core_clk]
  set_false_path -from [get_clocks core_clk] -through $scan_outputs -to [get_clocks fs_clk]
  set_false_path -from [get_clocks fs_clk] -through $scan_outputs -to [get_clocks core_clk]
  set lockups [get_pins -quiet scan_lockup_*/Q]
  if {[llength $lockups]} {
    set_false_path -from [get_clocks fs_clk] -through $lockups -to [get_clocks core_clk]
  }
}

# RESETS
# Both resets are asserted asynchronously and released through reset_sync,
# so they are bounded like a crossing and have no hold check.
set resets [get_ports {core_rst_n fs_rst_n}]
set_max_delay 8.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CLOCK-DOMAIN CROSSINGS
# Gray pointers and flags enter the first stage of a sync_2ff. The bound stays
# under the faster period so that a pointer never skips a state at the far side.
set synchronizers {}
foreach pin [get_pins -hierarchical *_sync.stage1*/D] {
  if {![string match *reset_sync* [get_full_name $pin]]} {
    lappend synchronizers $pin
  }
}
set_max_delay 8.0 -ignore_clock_latency -to $synchronizers
set_false_path -hold -to $synchronizers

# FIFO entries are written in one domain and read in the other only after
# their pointer has passed a synchronizer, so the read path has the same bound.
# The scan path out of an entry stays in its own clock and keeps its checks.
set fill_entries [get_cells -hierarchical u_fs_interface.u_fill_fifo.g_entry*]
set_max_delay 8.0 -ignore_clock_latency -from $fill_entries -to [get_clocks core_clk]
set_false_path -hold -from $fill_entries -to [get_clocks core_clk]
set core_entries [get_cells -hierarchical {u_fs_interface.u_request_fifo.g_entry* u_fs_interface.u_recon_fifo.g_entry*}]
set_max_delay 8.0 -ignore_clock_latency -from $core_entries -to [get_clocks fs_clk]
set_false_path -hold -from $core_entries -to [get_clocks fs_clk]

# SCAN CHAIN BETWEEN THE CLOCKS
# The one chain link that changes clock passes a lockup latch on fs_clk into a
# core_clk flop. It carries data only in shift, where both clocks are one
# tester clock. In functional mode it is bounded like any other crossing.
if {$sdc_mode eq "func" && $sdc_hold_test_inputs} {
  set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
  if {[llength $lockup_outputs]} {
    set_max_delay 8.0 -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
  }
}
