source flow/read_views.tcl
read_db $::env(VIEW_ODB)
set views $::env(VIEWS)
set design $::env(DESIGN)
set view $::env(VIEW)

# ABSTRACT, NETLIST AND PARASITICS
# One extraction with the kit's nominal rules serves both corners. As in
# sign-off, the slow corner takes its capacitance times 1.12 and the fast
# corner times 0.88, by the unit of the SPEF file.
if {$view eq "abstract"} {
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  extract_parasitics -ext_model_file $rules
  set nominal_spef $views/${design}_nominal.spef
  write_spef $nominal_spef
  if {![file exists $nominal_spef]} {
    error "OpenRCX extracted nothing from $::env(VIEW_ODB)"
  }
  set file [open $nominal_spef]
  set nominal [read $file]
  close $file
  file delete $nominal_spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
      error "$nominal_spef has no *C_UNIT 1 PF line to scale"
    }
    set file [open $views/${design}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
  unset nominal scaled
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  write_verilog -include_pwr_gnd $views/${design}_power.v
  exit
}

# PARASITICS OF EACH LOADED CORNER
foreach corner $corners {
  read_spef -corner $corner $views/${design}_$corner.spef
}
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
# write_timing_model sets the derates aside, so the model holds nominal
# delays of this corner. It sets the port loads aside too, but the nets
# stay reduced with them, and its load tables would count them twice. So
# the loads are cleared and the SPEF is read again.
set sdc_port_drivers 0
source constraints/${design}_func.sdc
set_load 0 [all_outputs]
read_spef $views/${design}_$view.spef
file mkdir $views/ocv
write_timing_model -library_name ${design}_$view -cell_name $design $views/ocv/${design}_${view}_nominal.lib

# REQUIRED ARRIVALS AT THE INPUTS
# The chip's derates reach the model's delays but not its setup and hold
# values, so the block's own OCV is added to those afterwards. It is the
# change in the latest arrival that meets setup, or the earliest that meets
# hold, when the derates are removed. The port's own arrival, which the
# chip sets, drops out. Inputs bounded only by set_max_delay are marked and
# keep nominal checks.
proc input_required_arrivals {} {
  set arrivals {}
  foreach port [all_inputs] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    set name [get_full_name $port]
    foreach transition {rise fall} {
      set ends [find_timing_paths -${transition}_from $port -path_delay min_max \
        -group_path_count 4 -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_unconstrained] || [$end is_output_delay]} {
          continue
        }
        set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
        if {[$end is_path_delay]} {
          dict set arrivals [list $name $transition $check bound] {}
          continue
        }
        set start [lindex [get_property $end points] 0]
        set arrival [get_property $start arrival]
        set slack [sta::time_sta_ui [$end slack]]
        set clock [get_full_name [[$end target_clk] sources]]
        set key [list $name $transition $check $clock]
        if {$check eq "setup"} {
          set required [expr {$arrival + $slack}]
          if {![dict exists $arrivals $key] || $required < [dict get $arrivals $key]} {
            dict set arrivals $key $required
          }
        } else {
          set required [expr {$arrival - $slack}]
          if {![dict exists $arrivals $key] || $required > [dict get $arrivals $key]} {
            dict set arrivals $key $required
          }
        }
      }
    }
  }
  return $arrivals
}

set derated [input_required_arrivals]
unset_timing_derate
set nominal [input_required_arrivals]

# OCV SHIFT OF EACH CHECK
# A positive shift raises the check value and takes that much slack.
set file [open $views/ocv/${design}_${view}_shifts.txt w]
dict for {key required} $derated {
  lassign $key name transition check clock
  if {$clock eq "bound"} {
    puts $file "$name $transition $check bound"
    continue
  }
  if {![dict exists $nominal $key]} {
    error "$name $transition $check on $clock has no nominal figure"
  }
  if {$check eq "setup"} {
    set shift [expr {[dict get $nominal $key] - $required}]
  } else {
    set shift [expr {$required - [dict get $nominal $key]}]
  }
  puts $file [format "%s %s %s %s %.5f" $name $transition $check $clock $shift]
}
close $file
