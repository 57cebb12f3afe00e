set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# PHYSICAL VIEWS
read_lef $::env(SETUP_DIR)/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# TIMING VIEWS
# A timing model is written with one corner loaded, since with several the
# fast model takes clock-to-output delays from the slow corner.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
  }
}
