include = "signoff/me_transform.limits.toml"
design = "design.json"

[files]
synth = "build/me_transform/1_synth.v"
odb = "build/me_transform/6_final.odb"
gds = "build/me_transform/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/me_transform_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/me_transform_shift.sdc"]

# KIT MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the placement flow"
