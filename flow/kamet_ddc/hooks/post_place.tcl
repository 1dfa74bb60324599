# Supplies, cell counts and slack after detailed placement

source $::env(FLOW_LIB)/flow.tcl

# ORFS connects supplies only at the end, so the cells that placement added are joined here.
global_connect

flow::report_cell_kinds "Cells after placement"
flow::report_vt_mix
flow::report_clock_slack slow
