# kamet-ddc 1.2 GHz speed grade: sign-off limits, from the specification
# Same block, ports, outline and function as the 1.0625 GHz part; clk_core at 1.2 GHz
# (600 MS/s), the divided clocks with it, and every other target unchanged.

kind = "block"
kit = "asap7"

# ceiling: twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 2.0

# SRAM power for the static IR-drop target: the specification's 2.0 mW at 1.0625 GHz,
# scaled with the clock to 1.2 GHz (estimate)
[power]
macro_mw.fakeram_256x128 = 2.26

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# clocks, uncertainty = [hold, setup at 3% of the period]
# clk_s and clk_q are clk_core divided by 2 and 4 (1,666.6 and 3,333.2 ps); their
# limits round up by 0.1 ps so that the derived periods compare cleanly.

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_s"
modes = ["func"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.05]

[[timing.clock]]
name = "clk_q"
modes = ["func"]
period_ns = 3.3333
uncertainty_ns = [0.008, 0.1]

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

# port budgets: the chip keeps the same time outside the block as at 1.0625 GHz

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

# the released outline: die 202.068 x 145.530 um
[[goal]]
figure = "die_area_um2"
min = 29400
max = 29414
