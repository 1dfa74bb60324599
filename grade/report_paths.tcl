# Worst setup paths of the grade by class, at the slow corner (openroad, in the ORFS
# environment, with CORNERS=slow)
#
#   PATHS_STAGE   database stage: 3_place, 4_cts or 5_1_grt (placement parasitics), or
#                 6_final (its SPEF)
#
# Sign-off holds scan_mode and scan_en low in func, so the report does too. The crossing
# classes leave out the scan_out ports, which are a class of their own. For each class it
# prints the worst path in full, with the clocks expanded so that the uncertainty line
# shows, and the number of the class's endpoints within 100 ps of its worst slack. A class
# without a path is an error.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/flow.tcl
set stage $::env(PATHS_STAGE)
load_design $stage.odb [expr {$stage eq "6_final" ? "6_final.sdc" : "$stage.sdc"}]
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set_case_analysis 0 [get_ports {scan_mode scan_en}]

set corner [lindex $::env(CORNERS) 0]
set window 100

# Endpoints of the class, worst first: slack of each, with the first path
proc class_paths {args} {
  global corner
  set paths {}
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args] {
    lappend paths $path
  }
  return $paths
}

# Worst slack of the paths, and how many lie within the window of it
proc near_count {paths} {
  global window
  set slacks [lmap path $paths {get_property $path slack}]
  set worst [tcl::mathfunc::min {*}$slacks]
  set near 0
  foreach slack $slacks {
    if {$slack <= $worst + $window} {
      incr near
    }
  }
  return [list $worst $near]
}

# from: where the class's paths start; to: -to options that narrow the search (the
# report of the worst path takes its endpoint instead)
proc report_class {name filter from {to {}}} {
  global corner window
  set paths {}
  foreach path [class_paths {*}$from {*}$to] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$filter ne "" && ![regexp $filter $endpoint]} {
      continue
    }
    lappend paths $path
  }
  if {[llength $paths] == 0} {
    error "class $name: no path"
  }
  lassign [near_count $paths] worst near
  puts [format "\nclass %-20s worst %8.1f ps, %d of %d endpoints within %d ps of it" \
    $name $worst $near [llength $paths] $window]
  foreach path $paths {
    if {[get_property $path slack] == $worst} {
      report_checks -path_delay max -corner $corner {*}$from -to [get_property $path endpoint] \
        -format full_clock_expanded -fields {fanout cap slew} -digits 1
      break
    }
  }
}

set srams [get_cells -filter "ref_name == fakeram_256x128" *]
set core [get_clocks clk_core]

report_class mac_multiplier {u_mac\.(ii|qq|iq|qi)_} [list -from $core] [list -to $core]
report_class gain_bus_clk_q {^[^s]|^s[^c]} [list -from [get_clocks clk_q]] [list -to [get_clocks {clk_core clk_s}]]
report_class clk_s_to_core {^[^s]|^s[^c]} [list -from [get_clocks clk_s]] [list -to $core]
report_class sram_read {} [list -from $srams]
report_class sample_input {} [list -from [get_ports s_axis_*]]
report_class sample_output {} [list -from [all_registers]] [list -to [get_ports m_axis_*]]
report_class div_sync {} [list -from [get_ports div_sync]]
report_class scan_out {} [list -from [all_registers]] [list -to [get_ports scan_out*]]
report_class core_all {} [list -from $core] [list -to $core]

# All func endpoints within the window of the worst
set paths [class_paths]
lassign [near_count $paths] worst near
puts [format "\nall endpoints: worst %.1f ps, %d of %d within %d ps of it" $worst $near [llength $paths] $window]
flow::report_vt_mix
