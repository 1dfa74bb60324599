# Timing at global route, which decides whether detailed routing goes ahead

source $::env(FLOW_LIB)/flow.tcl

global_connect
flow::report_cell_kinds "Cells after global route"
set corner [lindex $::env(CORNERS) 0]
flow::report_clock_slack $corner

# Detailed routing takes the setup slack up by 20 to 45 ps on this platform, so a miss of
# up to GRT_SETUP_LIMIT ps goes on. A larger one stops here with the database saved.
# Scan inputs (SI) are left out: the flow leaves scan_en free, so it times shift paths
# with the functional clocks, and the shift mode's own constraints judge them.
set worst 0.0
foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 1000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
  if {[get_property [get_property $path endpoint] lib_pin_name] eq "SI"} {
    continue
  }
  set worst [expr {min($worst, [get_property $path slack])}]
}
if {$worst < -$::env(GRT_SETUP_LIMIT)} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-timing.odb
  error [format "setup WNS %.1f ps at global route is beyond the %s ps limit" $worst $::env(GRT_SETUP_LIMIT)]
}
