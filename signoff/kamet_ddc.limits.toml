# kamet-ddc sign-off limits, from the specification

kind = "block"
kit = "asap7"

# ceiling: twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 2.0

# SRAM power assumed for the static IR-drop target (estimate)
[power]
macro_mw.fakeram_256x128 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# clocks, uncertainty = [hold, setup at 3% of the period]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.0282]

[[timing.clock]]
name = "clk_s"
modes = ["func"]
period_ns = 1.8824
uncertainty_ns = [0.008, 0.0564]

[[timing.clock]]
name = "clk_q"
modes = ["func"]
period_ns = 3.7648
uncertainty_ns = [0.008, 0.1129]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port budgets

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.85, 0.85]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.75, 0.75]

[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.47, 0.47]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [9.0, 9.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [9.0, 9.0]

# throughput: one output sample per two core cycles, all bins active
[[goal]]
figure = "bench_core_cycles_per_output"
max = 2.0

# fixed latency at the shortest delay, in sample periods
[[goal]]
figure = "bench_latency_samples"
max = 18

# outline frozen at RTL freeze: die 202.068 x 145.530 um, 1.4:1, 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 29400
max = 29414
