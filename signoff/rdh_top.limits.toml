# posadas-rdh top: limits from the specification
kind = "block"
kit = "asap7"
# ceiling on the top's own synthesised cells, twice the specification's estimate of 15,000
cells = 30000

# the top's share of the 3% static drop; each slice takes 1.0%
[limits]
ir_drop_pct = 2.0
size_ratio = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

# crossings between clk and hclk, and the reset inputs
[timing]
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# peak stream from the adjacent CFAR engine
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# detection stream to the tracker across the die
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register file on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# remaining functional ports: clocks, resets, scan
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput of the workload run and latency of the isolated-peak run
[[goal]]
figure = "bench_peak_rate_pct"
min = 100

[[goal]]
figure = "bench_detection_rate_pct"
min = 100

[[goal]]
figure = "bench_latency_cycles"
max = 26

# outline frozen with the RTL: 603.6 x 335.7 um, from the frozen slice outline
[[goal]]
figure = "die_area_um2"
max = 202629
