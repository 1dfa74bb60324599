# Constraints, macros and supplies of a placed database (openroad, in the ORFS environment)
#
#   CHECK_ODB   placed database (default: RESULTS_DIR/3_place.odb)
#   FLOW_SDC    the flow's constraints, read afresh

source $::env(FLOW_LIB)/flow.tcl

set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $placed
source $::env(PLATFORM_DIR)/setRC.tcl

# Names that match nothing
# Every query in the constraints must find an object, so each one is checked as it is read.
set empty_queries {}
foreach command {get_cells get_clocks get_lib_cells get_nets get_pins get_ports} {
  rename ::$command ::flow_checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [linsert $args 0 ::sta::COMMAND]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}

# Exceptions that match no path
# Each path exception is recorded as it is read, and a setup path through its points is
# looked for afterwards. A hold-only exception covers the same paths. The wrappers
# call through uplevel with a plain list, because OpenSTA reads the calling command's text
# to report its line.
set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename ::$command ::flow_checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [list COMMAND $args]
    return [uplevel 1 [linsert $args 0 ::sta::COMMAND]]
  }]
}

read_sdc $::env(FLOW_SDC)
flow::judge [expr {[llength $empty_queries] == 0}] sdc_names \
  "[llength $empty_queries] queries in $::env(FLOW_SDC) match nothing [lrange $empty_queries 0 3]"

estimate_parasitics -placement
set unmatched {}
foreach exception $exceptions {
  lassign $exception command arguments
  set selection {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    if {[lindex $arguments $index] in {-from -to -through}} {
      lappend selection [lindex $arguments $index] [lindex $arguments [incr index]]
    }
  }
  if {[llength [find_timing_paths {*}$selection -path_delay max -unconstrained -group_path_count 1]] == 0} {
    lappend unmatched "$command [lrange $arguments 0 end-1]"
  }
}
flow::judge [expr {[llength $unmatched] == 0}] sdc_exceptions \
  "[expr {[llength $exceptions] - [llength $unmatched]}] of [llength $exceptions] path exceptions match paths [lrange $unmatched 0 3]"

# Endpoints and clocks
# check_timing's own list: unconstrained endpoints, registers without a clock, loops and
# generated clocks without a master.
set problems [sta::check_timing_cmd 0 0 0 1 1 1 1]
foreach problem $problems {
  puts "      [lindex $problem 0] [lrange $problem 1 5]"
}
flow::judge [expr {[llength $problems] == 0}] constrained "[llength $problems] kinds of timing check problems"

# Macros
# Fixed, inside the core, on the manufacturing grid and apart from each other and the cells.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
lassign [flow::core_box] core_x0 core_y0 core_x1 core_y1
set macros [flow::macros]
set bad {}
foreach macro $macros {
  lassign [flow::inst_box $macro] x0 y0 x1 y1
  lassign [$macro getOrigin] origin_x origin_y
  if {![$macro isFixed]} {
    lappend bad "[$macro getName] not fixed"
  }
  if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
    lappend bad "[$macro getName] outside the core"
  }
  if {$origin_x % $grid != 0 || $origin_y % $grid != 0} {
    lappend bad "[$macro getName] off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $macro && [flow::overlap [flow::inst_box $macro] [flow::inst_box $other]]} {
      lappend bad "[$macro getName] overlaps [$other getName]"
    }
  }
}
flow::judge [expr {[llength $macros] > 0 && [llength $bad] == 0}] macros "[llength $macros] macros, [llength $bad] faults [lrange $bad 0 3]"
set legal [expr {![catch {check_placement -verbose} message]}]
flow::judge $legal placement [expr {$legal ? "legal" : $message}]

# Supplies
# Every supply pin of every instance is on a supply net of its kind, and each net forms one
# grid from its pins down to the rails.
set loose {}
foreach inst [[flow::block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
flow::judge [expr {[llength $loose] == 0}] supply_pins "[llength $loose] unconnected supply pins [lrange $loose 0 3]"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  flow::judge $ok supply_$net [expr {$ok ? "connected grid" : $message}]
}

flow::finish_checks "Placement check"
