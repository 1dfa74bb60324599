# kamet_ddc scan shift mode, 1.2 GHz speed grade (ps, fF)
#
# As the standard part's, with the reset paths bounded to the grade's core period.

source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test inputs
# scan_mode selects scan_clk at both bypass muxes, so every register and SRAM runs on it.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop shifts. The value is set on the flops' SE pins and not on scan_en,
# because scan_en also drives the clock gates' SE pins and OpenSTA passes no rising edge
# through an ASAP7 ICG whose SE is held at 1.
set scan_flops [get_cells -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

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

# Scan ports
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 2000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan_clock -min 2000 [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan_clock -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 2000 [get_ports scan_out*]

# Functional ports
# The tester holds the functional inputs during shift. They are timed on scan_clk like the
# scan ports, so that no port register is left without a constraint.
set functional_inputs [get_ports {s_axis_* div_sync ring_in_*}]
set functional_outputs [get_ports {m_axis_* ring_out_*}]
set_input_delay {*}$scan_clock -max 2000 $functional_inputs
set_input_delay {*}$scan_clock -min 2000 $functional_inputs
set_output_delay {*}$scan_clock -max 2000 $functional_outputs
set_output_delay {*}$scan_clock -min 2000 $functional_outputs

# Resets
# rst_n and ring_rst_n are asynchronous at the pins and enter two-flop synchronizers. The
# input delays only give the paths a start, which OpenSTA needs to apply the bound: each
# path to its first stage is bounded to one core period and has no hold check.
set_input_delay -clock scan_clk 0 [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 833.3 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
