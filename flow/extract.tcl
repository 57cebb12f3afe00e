source flow/read_views.tcl
read_db $::env(RESULTS)/$::env(EXTRACT_STAGE).odb

# OpenRCX with the kit's rules, as in sign-off. It runs in a session of its
# own, because extraction leaves wires that the detailed router can't read.
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(RESULTS)/$::env(EXTRACT_STAGE).spef
