set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# PHYSICAL VIEWS
read_lef $::env(SETUP_DIR)/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# TIMING VIEWS
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $::env(MACROS) {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
