# kamet_ddc clock tree, after CTS (POST_CTS_TCL)

source $::env(FLOW_LIB)/flow.tcl

# Port budgets count from the built tree's mean arrival, so the constraints are read again
# with propagated clocks before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
flow::report_clock_slack slow
