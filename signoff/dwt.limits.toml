kind = "block"
kit = "asap7"
# planned size: the frozen RTL at four lanes, 138,560 cells after synthesis
cells = 140000

[limits]
# 3% of 0.63 V is 18.9 mV, which is 2.7% of the 0.7 V supply of the power run
ir_drop_pct = 2.7

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l1_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l23_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 1.5

[[goal]]
figure = "bench_max_l1_latency_max"
max = 36

# fixed latency: the largest latency of any position against the interior one
[[goal]]
figure = "l1_latency_spread"
value = "bench_max_l1_latency_max - bench_min_l1_latency"
max = 0

[[goal]]
figure = "tile256_lane_cycles"
value = "bench_tile256_cycles * bench_lanes"
max = 65536

# outline fixed at RTL freeze: 273.240 x 218.700 um at 54% utilisation of the scan netlist
[[goal]]
figure = "die_area_um2"
min = 59757
max = 59758
