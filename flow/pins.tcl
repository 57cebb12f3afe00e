set die [[ord::get_db_block] getDieArea]
set die_right [microns [$die xMax]]

# CLOCKS AND RESETS
# Each clock enters at mid-height of its own edge, with its reset beside it.
place_pin -pin_name fs_clk -layer Metal3 -location [list 0 $middle] -pin_size {1.0 0.4} -force_to_die_boundary
place_pin -pin_name fs_rst_n -layer Metal3 -location [list 0 [expr {$middle - 10.0}]] -pin_size {1.0 0.4} -force_to_die_boundary
place_pin -pin_name core_clk -layer Metal3 -location [list $die_right $middle] -pin_size {1.0 0.4} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer Metal3 -location [list $die_right [expr {$middle - 10.0}]] -pin_size {1.0 0.4} -force_to_die_boundary

# WEST EDGE
# The frame-store ports spread over the height of DEC and the band beside it.
set west_low [expr {$dec_y - 150.0}]
set west_high [expr {$dec_y + $dec_height + 150.0}]
set_io_pin_constraint -pin_names [get_ports {fill_valid fill_ready fill_data*}] -region left:$west_low-[expr {$middle - 20.0}]
set_io_pin_constraint -pin_names [get_ports {req_valid req_ready req_data* recon_valid recon_ready recon_data* recon_first}] \
  -region left:[expr {$middle + 10.0}]-$west_high

# EAST EDGE
# Commands enter above TRA, coefficients leave below WQM.
set tra_top [expr {$tra_y + $tr_height}]
set_io_pin_constraint -pin_names [get_ports {cmd_valid cmd_ready cmd_data*}] \
  -region right:[expr {$tra_top + 10.0}]-[expr {$tra_top + 120.0}]
set_io_pin_constraint -pin_names [get_ports {coef_valid coef_ready coef_data* coef_last}] \
  -region right:[expr {$wqm_y - 120.0}]-[expr {$wqm_y - 10.0}]

# SOUTH EDGE
# Scan pins sit in the gaps of the south row, clear of the macros.
set gap_one [expr {$cur_x + $cur_width}]
set gap_two [expr {$pred_x + $pred_width}]
set_io_pin_constraint -pin_names [get_ports {scan_in* scan_en}] \
  -region bottom:[expr {$gap_one + 5.0}]-[expr {$gap_one + $south_gap - 5.0}]
set_io_pin_constraint -pin_names [get_ports {scan_out* test_mode}] \
  -region bottom:[expr {$gap_two + 5.0}]-[expr {$gap_two + $south_gap - 5.0}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks \
  -group_pins [get_ports fill_data*] \
  -group_pins [get_ports req_data*] \
  -group_pins [get_ports recon_data*] \
  -group_pins [get_ports cmd_data*] \
  -group_pins [get_ports coef_data*]
