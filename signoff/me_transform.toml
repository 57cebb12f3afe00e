include = ["signoff/me_transform.limits.toml", "signoff/me_transform.power.toml"]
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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fs_interface.u_fill_fifo.read_gray", "u_fs_interface.u_fill_fifo.u_write_pointer_sync.async_in", "u_fs_interface.u_recon_fifo.read_gray", "u_fs_interface.u_recon_fifo.u_write_pointer_sync.async_in", "u_fs_interface.u_request_fifo.read_gray", "u_fs_interface.u_request_fifo.u_write_pointer_sync.async_in"]
reason = "Gray pointers of the three asynchronous FIFOs, each through sync_2ff"

[[crossing]]
scheme = "reset"
from = ["fs_rst_n"]
to = ["u_fs_interface.u_fs_reset_sync.stage1", "u_fs_interface.u_fs_reset_sync.stage2"]
modes = ["func"]
reason = "frame-store reset pin, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_unit_reset_sync.stage1", "u_unit_reset_sync.stage2"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through reset_sync, once for the block and once for the stage units"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2", "u_fs_interface.u_fs_reset_sync.stage2"]
modes = ["func"]
reason = "each domain's synchronized reset enters the other domain only as the data input of a sync_2ff (u_core_active_sync on fs_clk, u_fs_active_sync on core_clk), and the flag it gives clears that side's FIFO half synchronously: the fs side holds its FIFO halves clear and drops owed beats while core_active is low, and the core side holds its FIFO halves clear while fs_active is low"

[[crossing]]
scheme = "qualified"
from = ["u_fs_interface.u_request_fifo.g_entry[*].word", "u_fs_interface.u_recon_fifo.g_entry[*].word", "u_fs_interface.u_fill_fifo.g_entry[*].word"]
reason = "FIFO words, read only after the write pointer that covers them has passed its synchronizer"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the scan chain changes from fs_clk to core_clk"

[[allow]]
what = "constant_output"
names = ["req_data[18]", "req_data[19]", "req_data[20]", "req_data[7]"]
reason = "a request's x is a multiple of 8 and its width is one or two words, so these bits of the request word are always 0"
