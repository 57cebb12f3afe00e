set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set database $::env(ODB)
if {![file exists $database]} {
  error "no database $database"
}

# SLOW CORNER ONLY
# Sign-off times one corner a session, so only the slow views are read.
read_db $database
define_corners slow
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# FUNCTIONAL CONSTRAINTS
# Every stage is timed in the mode sign-off times, so that stage and final
# slack differ only by parasitics and clock tree.
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc constraints/me_transform_func.sdc
# The layer RC file is the flow's slow one, which carries sign-off's spread.
source $::env(LAYER_RC)

# PARASITICS
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    if {![grt::have_routes]} {
      error "$database holds no global route"
    }
    estimate_parasitics -global_routing
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    # Sign-off's slow corner takes the kit's capacitance times 1.12 (max RC).
    if {[info exists ::env(CAP_SCALE)] && $::env(CAP_SCALE) != 1.0} {
      adjust_rc -gndc_factor $::env(CAP_SCALE) -cc_factor $::env(CAP_SCALE)
    }
    write_spef $::env(SPEF_FILE)
    read_spef $::env(SPEF_FILE)
  }
  default {
    error "PARASITICS is placement, global_routing or extracted"
  }
}

# SETUP SLACK OF EVERY ENDPOINT
report_worst_slack -max -digits 3
set file [open $::env(SLACK_FILE).new w]
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    puts $file "[get_full_name $pin] $slack"
  }
}
close $file
file rename -force $::env(SLACK_FILE).new $::env(SLACK_FILE)
