proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]

lassign [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist] win0 win1
lassign [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist] cur dec
lassign [instances_of RM_IHPSG13_2P_256x16_c2_bm_bist] tra trb
set pred [lindex [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] 0]
set wqm [lindex [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist] 0]

set channel 40.0
set site_width 0.48
set row_height 3.78

# Every signal pin of these macros lies on the south edge of the LEF view, so R0
# faces the pins south and MX faces them north.

# NORTH ROW
# WIN0 and WIN1 are flush with the core top, pins south towards refine. The
# band west of them continues the frame-store band down the west edge.
set fs_band 150.0
set win_width [microns [[$win0 getMaster] getWidth]]
set win_height [microns [[$win0 getMaster] getHeight]]
set win0_x [expr {$core_left + floor($fs_band / $site_width) * $site_width}]
set win1_x [expr {$core_left + ceil(($win0_x + $win_width + $channel - $core_left) / $site_width) * $site_width}]
set north_y [expr {$core_top - $win_height}]
place_macro -macro_name [$win0 getName] -location [list $win0_x $north_y] -orientation R0 -exact
place_macro -macro_name [$win1 getName] -location [list $win1_x $north_y] -orientation R0 -exact

# SOUTH ROW
# CUR, PRED and TRB are flush with the core bottom, pins north. Scan pins
# leave through the gaps. With less than a channel to spare at each end, the
# row spans the core and the spare width goes to the inner gaps instead.
set cur_width [microns [[$cur getMaster] getWidth]]
set cur_height [microns [[$cur getMaster] getHeight]]
set pred_width [microns [[$pred getMaster] getWidth]]
set pred_height [microns [[$pred getMaster] getHeight]]
set tr_width [microns [[$trb getMaster] getWidth]]
set tr_height [microns [[$trb getMaster] getHeight]]
set south_macros [expr {$cur_width + $pred_width + $tr_width}]
set south_spare [expr {$core_width - $south_macros}]
if {$south_spare < 2 * ($channel + $site_width)} {
  error "south row needs [expr {$south_macros + 2 * $channel}] um, core is $core_width um wide"
}
if {$south_spare >= 4 * ($channel + $site_width)} {
  set south_margin [expr {($south_spare - 2 * $channel) / 2.0}]
  set south_gap $channel
} else {
  set south_margin 0.0
  set south_gap [expr {$south_spare / 2.0}]
}
set cur_x [expr {$core_left + floor($south_margin / $site_width) * $site_width}]
set pred_x [expr {$core_left + ceil(($cur_x + $cur_width + $south_gap - $core_left) / $site_width) * $site_width}]
set trb_x [expr {$core_left + ceil(($pred_x + $pred_width + $south_gap - $core_left) / $site_width) * $site_width}]
set trb_x [expr {min($trb_x, $core_right - $tr_width)}]
place_macro -macro_name [$cur getName] -location [list $cur_x $core_bottom] -orientation MX -exact
place_macro -macro_name [$pred getName] -location [list $pred_x $core_bottom] -orientation MX -exact
place_macro -macro_name [$trb getName] -location [list $trb_x $core_bottom] -orientation MX -exact

# MIDDLE BAND
set middle_bottom [expr {$core_bottom + max($cur_height, $pred_height, $tr_height)}]
set middle_top $north_y
set middle [expr {($middle_bottom + $middle_top) / 2.0}]

# DEC sits at mid-height behind the frame-store band, pins south towards the
# coarse array below it.
set dec_height [microns [[$dec getMaster] getHeight]]
set dec_x $win0_x
set dec_y [expr {$core_bottom + round(($middle - $dec_height / 2.0 - $core_bottom) / $row_height) * $row_height}]
place_macro -macro_name [$dec getName] -location [list $dec_x $dec_y] -orientation R0 -exact

# TRA over WQM against the east edge, pin rows facing each other across a
# channel that also brings core_clk in from mid-east.
set stack_channel 60.0
set wqm_width [microns [[$wqm getMaster] getWidth]]
set wqm_height [microns [[$wqm getMaster] getHeight]]
set tra_x [expr {$core_left + floor(($core_right - $tr_width - $core_left) / $site_width) * $site_width}]
set wqm_x [expr {$core_left + floor(($core_right - $wqm_width - $core_left) / $site_width) * $site_width}]
set tra_y [expr {$middle + $stack_channel / 2.0}]
set wqm_y [expr {$middle - $stack_channel / 2.0 - $wqm_height}]
place_macro -macro_name [$tra getName] -location [list $tra_x $tra_y] -orientation R0 -exact
place_macro -macro_name [$wqm getName] -location [list $wqm_x $wqm_y] -orientation MX -exact

foreach inst [list $win0 $win1 $dec $cur $pred $trb $tra $wqm] {
  $inst setPlacementStatus FIRM
}

# HALOS
# Rows are cut 5 um around every macro, which keeps cells off the pin rows
# and the macros' own supply rings.
cut_rows -halo_width_x 5 -halo_width_y 5
