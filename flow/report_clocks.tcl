# Clock insertion delay by branch and slack on a database after the tree (openroad, ORFS
# environment)
#
#   CHECK_ODB          database (default: RESULTS_DIR/4_cts.odb)
#   CHECK_PARASITICS   placement (default) or global_routing, for estimate_parasitics
#   CHECK_SPEF         extracted parasitics to read instead, on a routed database
#
# Run it with one corner loaded (CORNERS=slow or CORNERS=fast), as sign-off times them:
# with both loaded, OpenSTA gives a divided clock the other corner's source latency.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_LIB)/flow.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/4_cts.odb"}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -[expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : "placement"}]
}
flow::report_clock_branches

set corner [lindex $::env(CORNERS) 0]
flow::report_clock_slack $corner max
flow::report_clock_slack $corner min
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
