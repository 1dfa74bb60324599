# Scan chains, supplies, cell counts and slack after detailed placement

source $::env(FLOW_LIB)/flow.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/scan_stitch.tcl

# Eight chains by placement, then the new port buffers are legalized
flow::stitch_scan_chains 8 BUFx2_ASAP7_75t_L
detailed_placement

# ORFS connects supplies only at the end, so the cells that placement added are joined here.
global_connect

flow::report_cell_kinds "Cells after placement"
flow::report_vt_mix
flow::report_clock_slack slow
