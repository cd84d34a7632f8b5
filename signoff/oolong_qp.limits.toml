kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # twice the planned 31,000; synthesis may hold 1.5 times this

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the top level

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695                  # 115 MHz at the slow corner
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["s_axi_aclk"]
modes = ["func"]
period_ns = 17.39                  # 57.5 MHz, divided from the core clock and synchronous to it
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.26]

# PORTS
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["ld_valid", "ld_data*", "ld_last"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["ld_ready"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["res_valid", "res_data*", "res_last"]
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 7.0]              # of the 17.39 ns AXI4-Lite period
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# GOALS
[[goal]]
figure = "bench_add_iteration_cycles"   # longest add-constraint iteration at n = 32, m = 96
max = 6000

[[goal]]
figure = "bench_rotation_cycles"        # longest Givens recurrence, one rotation to the next
max = 40

[[goal]]
figure = "die_area_um2"                 # the outline at RTL freeze, 2,736.48 x 1,712.34 um, at 52% start utilization
max = 4690000
