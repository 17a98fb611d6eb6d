kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# stated SRAM power for IR analysis
[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_128x64 = 3.0 }

# clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["d2d_tx_clk", "d2d_tx*_fwd_clk", "d2d_rx*_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# clocks, scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# far port receive window at the pins
[[timing.port]]
name = ["d2d_rx*"]
modes = ["func"]
input_ns = [0.4, 0.55]
against = "pin"

# far port transmit skew at the pins
[[timing.port]]
name = ["d2d_tx*"]
modes = ["func"]
output_ns = [0.05, -0.05]
against = "pin"

[[timing.port]]
name = ["mesh_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["near_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ft_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports in functional mode, if constrained
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
optional = true

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained near-hit rate
[[goal]]
figure = "bench_near_hit_requests_per_kcycle"
min = 500

# tag-hit latency to the near port
[[goal]]
figure = "bench_max_near_hit_latency_cycles"
max = 7

# outline: 3:2 at 53% utilization, 225.18 x 150.12 um at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 33810
