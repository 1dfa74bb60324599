# Slack and cell counts of the placed database (openroad, in the ORFS environment)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/flow.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

flow::report_cell_kinds "Cells after placement"
flow::report_vt_mix
flow::report_clock_slack slow

# Failing endpoints by unit
# The unit is the first level of an endpoint's instance name (g_lane[k] for a lane).
set units [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_full_name [get_property $path endpoint]]
  set unit [lindex [split [string map {\\ {}} $pin] ./] 0]
  if {![string match *.* $pin]} {
    set unit top
  }
  set clock [get_name [get_property $path endpoint_clock]]
  dict lappend units "$unit $clock" [get_property $path slack]
}
puts [format "\n%-24s %-10s %10s %12s" unit clock endpoints "WNS (ps)"]
foreach key [lsort [dict keys $units]] {
  set slacks [dict get $units $key]
  puts [format "%-24s %-10s %10d %12.1f" {*}$key [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}

# Worst path of each clock
foreach clock [sta::sort_by_name [sta::all_clocks]] {
  report_checks -path_delay max -corner slow -to [get_clocks [get_name $clock]] \
    -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew}
}
