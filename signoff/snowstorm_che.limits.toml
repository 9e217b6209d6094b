# Snowstorm-CHE: the specification's limits for the level snowstorm_che
kind = "block"
kit = "asap7"

# planned about 50,000 placed cells; trial synthesis at four combining taps gave 83,981, and the bar stays here
cells = 100000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core_clk at 1,105.92 MHz in functional mode, 100 MHz in scan shift, on the same pin
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.90422
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# synchronous reset
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.45]

# ingress and egress (s_axis_*, m_axis_*) and every other port in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan shift: 30% of the shift period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# an 8-slot bundle drains its 4,096 estimates in 8,192 cycles (FIGURE drain_cycles)
[[goal]]
figure = "bench_max_drain_cycles"
max = 8192

# the first combined estimate leaves at most 200 cycles after the bundle's closing beat (FIGURE first_out_latency_cycles)
[[goal]]
figure = "bench_max_first_out_latency_cycles"
max = 200

# outline fixed at RTL freeze: 4:1 at 46% starting utilization, die 395.28 x 98.82 um
[[goal]]
figure = "die_area_um2"
max = 39062
