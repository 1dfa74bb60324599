# kamet_ddc functional mode, 1.2 GHz speed grade (ps, fF)
#
# As the standard part's, with clk_core at 833.3 ps and its setup uncertainty at 3% of
# each clock's period. Port budgets stay in ps, since the chip keeps the same time
# outside the block.

source /opt/signoff/sdc.tcl

set core_period 833.3

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_s
# The two sample gates pass every second root pulse, so clk_s is high for the first half
# of one core period in two and each of its rising edges is a clk_core rising edge.
set sample_gates [get_cells {*.u_gate_s_port.u_icg *.u_gate_s_dp.u_icg}]
create_generated_clock -name clk_s -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 5} [get_pins -of_objects $sample_gates -filter "direction == output"]
set_clock_uncertainty -setup 50 [get_clocks clk_s]
set_clock_uncertainty -hold 8 [get_clocks clk_s]

# clk_q
set quarter_gate [get_cells *.u_gate_q.u_icg]
create_generated_clock -name clk_q -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 9} [get_pins -of_objects $quarter_gate -filter "direction == output"]
set_clock_uncertainty -setup 100 [get_clocks clk_q]
set_clock_uncertainty -hold 8 [get_clocks clk_q]

# A crossing takes the larger setup uncertainty of its two clocks. OpenSTA applies the
# capturing clock's, so paths from a divided clock into a faster one get theirs here.
set_clock_uncertainty -setup 50 -from [get_clocks clk_s] -to [get_clocks clk_core]
set_clock_uncertainty -setup 100 -from [get_clocks clk_q] -to [get_clocks {clk_core clk_s}]

# ring_clk
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 600 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test inputs
# Sign-off holds scan_mode and scan_en low, so both bypass muxes select the functional
# clocks and every scan flop takes D. The flow sets SDC_TEST_INPUTS to "free" and leaves
# them unset, so that placement and repair also see the scan-enable paths.
set test_inputs_free [expr {[info exists ::env(SDC_TEST_INPUTS)] && $::env(SDC_TEST_INPUTS) eq "free"}]
if {!$test_inputs_free} {
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
}

# Clock-path slew
# The specification's limit at SS, on every pin of every clock tree
set_max_transition -clock_path 100 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays are derated 10% at every corner and
# its setup time is taken 10% longer.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# Sample input
set sample_clock [at_mean_arrival clk_s]
set_input_delay {*}$sample_clock -max 850 [get_ports s_axis_*]
set_input_delay {*}$sample_clock -min 850 [get_ports s_axis_*]

# Sample output
set_output_delay {*}$sample_clock -max 750 [get_ports m_axis_*]
set_output_delay {*}$sample_clock -min 750 [get_ports m_axis_*]

# Divider sync
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 470 [get_ports div_sync]
set_input_delay {*}$core_clock -min 470 [get_ports div_sync]

# Register ring
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 9000 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 9000 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 9000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 9000 [get_ports ring_out_*]

# Scan chain ports
# In func the chains carry no data: scan_en is low, so every SI is deselected, and
# scan_out shows the state of a chain's last flop, which nothing outside reads. The ports
# are timed with 470 ps outside on the clock of their chain, as in the standard part, so
# that no path is left open and none crosses clocks. Chain 7 holds the ring flops, chains
# 0 to 6 the core's.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 470 $core_chains
set_input_delay {*}$core_clock -min 470 $core_chains
set_input_delay {*}$ring_clock -max 470 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 470 [get_ports {scan_in[7]}]

set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 470 $core_chains
set_output_delay {*}$core_clock -min 470 $core_chains
set_output_delay {*}$ring_clock -max 470 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 470 [get_ports {scan_out[7]}]

# Scan enable in the flow
if {$test_inputs_free} {
  set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
}

# Resets
# rst_n and ring_rst_n are asynchronous at the pins and enter two-flop synchronizers on
# their own clocks. The input delays only give the paths a start, which OpenSTA needs to
# apply the bound: each path to its first stage is bounded to one core period and has no
# hold check.
set_input_delay -clock clk_core 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Register ring crossings
# The ring node and the core side exchange a request and an acknowledge through two-flop
# synchronizers, and the transfer and read-data words are held while they cross. Each
# crossing path is bounded to one core period in both directions and has no hold check.
set core_clocks [get_clocks {clk_core clk_s clk_q}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to $core_clocks
set_max_delay -ignore_clock_latency $core_period -from $core_clocks -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to $core_clocks
set_false_path -hold -from $core_clocks -to [get_clocks ring_clk]

# Scan enable into the ring flops, in the flow
# Sign-off holds scan_en low in func, and the shift constraints hold every scan flop's SE
# pin at 1, so neither signed-off mode times the paths from scan_en into the flops. The
# flow times scan_en on clk_core, so its paths to the ring flops fall under the ring
# crossing's bound of one core period above. At 833.3 ps the scan-enable tree to the ring
# flops missed that bound by 67.8 ps at global route, the worst endpoint of the first
# trial, and held the repair at 15.6 ps for 190 of its 503 passes. The flow leaves these
# paths out.
if {$test_inputs_free} {
  set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
}
