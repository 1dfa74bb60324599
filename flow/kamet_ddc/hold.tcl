# kamet_ddc hold repair after the tree, with the fast corner alone (CORNERS=fast)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_LIB)/flow.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# The constraints are read afresh, so that port budgets count from this corner's mean
# arrival, as sign-off takes them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
flow::report_clock_slack fast min

repair_timing_helper -hold
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
flow::report_clock_slack fast min
flow::report_cell_kinds "Cells after hold repair"
flow::report_vt_mix

write_db $::env(RESULTS_DIR)/4_2_hold.odb
