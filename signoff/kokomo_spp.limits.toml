# kokomo_spp.limits.toml: targets of the Kokomo-SPP specification

kind  = "block"
kit   = "ihp-sg13g2"
cells = 66000                  # ceiling: twice the 33,000-cell estimate

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer        = "Metal5"    # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # block grid on Metal5 and TopMetal1; TopMetal2 is the chip's

# Clocks by mode

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "ring_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# Port budgets by interface

[[timing.port]]
name      = "s_tile_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "m_result_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name     = "pt_in_*"
modes    = ["func", "shift"]
input_ns = [0.0, 4.7]

[[timing.port]]
name      = "pt_out_*"
modes     = ["func", "shift"]
output_ns = [0.0, 4.35]

[[timing.port]]
name      = "ring_in_*"
modes     = ["func", "shift"]
input_pct = [0, 45]

[[timing.port]]
name       = "ring_out_*"
modes      = ["func", "shift"]
output_pct = [0, 45]

[[timing.port]]
name       = "scan_*"
modes      = ["func", "shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Drive and load at every port

[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "sg13g2_buf_4"
load_ff = 20

# Throughput: cycles per tile in steady state

[[goal]]
figure = "bench_tile_cycles"
max    = 2048

# Outline at RTL freeze: die 2677.44 x 1693.44 um, from the 54% starting utilization

[[goal]]
figure = "die_area_um2"
max    = 4534100
