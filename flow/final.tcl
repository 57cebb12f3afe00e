source flow/read_views.tcl
read_db $::env(RESULTS)/9_eco.odb

# FILL
# Plain fill cells only, because the kit's decap cells break M1.b beside
# some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
report_design_area

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
