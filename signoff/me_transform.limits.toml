kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # twice the planned 31,000

[limits]
ir_drop_pct = 0.5                  # static drop per rail: the block's share of 2.5%, the chip's grid keeps 2.0%

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 stays with the chip

[timing]
max_delay_ns = 8.0                 # clock-domain crossings, below the faster period

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.474                  # 118 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fs_clk"
modes = ["func"]
period_ns = 9.259                  # 108 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.28]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fs_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.28]

# EAST PORTS ON CORE_CLK
[[timing.port]]
name = ["cmd_*", "coef_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
load_ff = 10

# WEST PORTS ON FS_CLK
[[timing.port]]
name = ["fill_*", "req_*", "recon_*"]
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
load_ff = 30

# EVERY PORT IN SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT AND LOW-DELAY LATENCY
[[goal]]
figure = "bench_mb_cycles"         # B picture, two references
max = 2800

[[goal]]
figure = "bench_mb_latency"        # low-delay mode
max = 11200

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"            # 2,370.24 x 1,580.04 um, 3:2 at 53% starting utilization
min = 3745000
max = 3745100
