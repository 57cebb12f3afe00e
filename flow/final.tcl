source flow/read_views.tcl
read_db $::env(RESULTS)/9_eco.odb
set block [ord::get_db_block]

# NET NAMES
# The ECO's insert_buffer gave some buffers and their output nets one name,
# which a Verilog module can't hold, so each such net is renamed.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# FILL
# Plain fill cells only, because the kit's decap cells break M1.b beside
# some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
report_design_area

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
