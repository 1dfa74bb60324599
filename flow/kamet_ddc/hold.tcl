# kamet_ddc hold repair after the tree, with the fast corner alone (CORNERS=fast)
#
# One mode a session (HOLD_MODE): func reads the flow's constraints, shift reads sign-off's
# shift constraints, in which scan_clk clocks every register. The session reads
# HOLD_INPUT.odb and writes HOLD_OUTPUT.odb.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_LIB)/flow.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HOLD_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# The constraints are read afresh, so that port budgets count from this corner's mean
# arrival, as sign-off takes them.
set ::clock_tree_built 1
switch $::env(HOLD_MODE) {
  func {
    read_sdc $::env(FLOW_SDC)
  }
  shift {
    read_sdc [file dirname $::env(FLOW_SDC)]/kamet_ddc_shift.sdc
  }
  default {
    error "HOLD_MODE is '$::env(HOLD_MODE)', not func or shift"
  }
}
estimate_parasitics -placement
flow::report_clock_slack fast min
flow::report_hold_classes fast $::env(HOLD_SLACK_MARGIN)

# The repair stops with an error once its buffers reach a share of the cells (20% by
# default). A trial tree with late SRAM clocks needed 9,929 hold buffers in func, 20% of
# the cells, and stopped there; the limit is raised to 30%.
repair_timing_helper -hold -max_buffer_percent 30
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
flow::report_clock_slack fast min
flow::report_cell_kinds "Cells after hold repair in $::env(HOLD_MODE)"
flow::report_hold_buffers "Hold buffers after $::env(HOLD_MODE)"
flow::report_vt_mix

write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT).odb
