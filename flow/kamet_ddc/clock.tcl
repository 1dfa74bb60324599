# kamet_ddc clock tree, after CTS (POST_CTS_TCL)

source $::env(FLOW_LIB)/flow.tcl

# The latencies are measured as sign-off measures them, with the helpers that the
# constraints source. The tree was built on the constraints written before it, which
# don't source them.
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Nets below a clock net through the tree's buffers, never through an enable gate
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {$output ne "NULL"} {
      lappend found {*}[tree_nets $output]
    }
  }
  return $found
}

# Mean insertion delay (ps) of one clock pin at the session's corner
proc pin_latency {iterm} {
  sta::worst_slack_cmd max
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict size $times] == 0} {
    error "no clock reaches [$iterm getName]"
  }
  return [expr {[lindex [dict values [lindex [dict values $times] 0]] 0] * 1e12}]
}

# Insertion by branch
# hooks/pre_cts.tcl left only clk_core defined, so every sink is timed from the clk_core
# pin and the branches compare directly.
set arrivals [flow::report_clock_branches]
set branch_mean [dict create]
dict for {key times} $arrivals {
  lassign $key branch kind
  if {$kind eq "reg"} {
    dict set branch_mean $branch [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}

# SRAM clock pins
# Each SRAM goes back on its own branch, on the tree net that clocks it closest to
# SRAM_CLOCK_ADVANCE ps before the branch's registers, which cuts the hold buffers on
# its inputs. The 16 tree nets whose drivers stand nearest to its clock pin are tried.
set block [flow::block]
foreach entry $::sram_clock_nets {
  lassign $entry name net_name
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] - pin_x pin_y
  set candidates {}
  foreach net [tree_nets [$block findNet $net_name]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] - x y
    lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
  }
  if {[llength $candidates] == 0} {
    error "no tree net of $net_name for $name"
  }
  $pin connect [lindex [lsort -real -index 0 $candidates] 0 1]
  set target [expr {[dict get $branch_mean [flow::clock_branch $pin]] - $::env(SRAM_CLOCK_ADVANCE)}]
  $pin disconnect
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 15] {
    lassign $candidate distance net
    $pin connect $net
    set latency [pin_latency $pin]
    if {$best eq "" || abs($latency - $target) < abs([lindex $best 0] - $target)} {
      set best [list $latency $net $distance]
    }
    $pin disconnect
  }
  lassign $best latency net distance
  $pin connect $net
  puts [format "%-36s on %-32s %5.1f um, %6.1f ps (target %6.1f)" $name [$net getName] \
    [flow::to_um $distance] $latency $target]
}
flow::report_clock_branches

# Port budgets count from the built tree's mean arrival, so the constraints are read again
# with propagated clocks before timing repair. This also restores clk_s and clk_q.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Setup repair at the session's corner (slow). Hold is repaired in a session of the fast
# corner alone (hold.tcl), because with both corners loaded OpenSTA gives a divided clock
# the other corner's source latency and overstates every hold and setup miss that it
# captures by 80 to 100 ps.
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
flow::report_clock_slack slow
