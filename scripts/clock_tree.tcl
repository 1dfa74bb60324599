# Clock insertion, skew, crossing skew and clock slew of the final netlist (sta, one corner and mode a run)

set corner $::env(CORNER)
set mode $::env(MODE)
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/signoff/full/layout/final.v"}]
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/signoff/full/parasitics/$corner.spef"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/kamet_ddc_$mode.sdc"}]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

foreach path [list $netlist $parasitics $sdc] {
  if {![file readable $path]} {
    puts "clock_tree $corner $mode: cannot read $path"
    exit 1
  }
}

# Liberty of the flavours in use, and the SRAM's typical view
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set channel [open $netlist]
set text [read $channel]
close $channel
set flavours RVT
foreach {suffix flavour} {L LVT SL SLVT} {
  if {[regexp "_ASAP7_75t_${suffix}\\M" $text]} {
    lappend flavours $flavour
  }
}
unset text
foreach flavour $flavours {
  foreach {part stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $kit/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_$stamp
  }
}
read_liberty $kit/fakeram_256x128.lib

read_verilog $netlist
link_design kamet_ddc
read_spef $parasitics

# Clock-path slew limits that the SDC sets
set slew_limit {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global slew_limit
  if {"-clock_path" in $args} {
    lassign [lsearch -all -inline -not -glob $args -*] value objects
    foreach object $objects {
      set clock [get_clocks -quiet [get_name $object]]
      if {$clock eq ""} {
        error "set_max_transition -clock_path on [get_name $object], which is not a clock"
      }
      dict set slew_limit [get_name $clock] $value
    }
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

puts "clock tree at $corner, mode $mode ($netlist, $parasitics)"

# Branch of a clock pin: the first named gate or mux above it, through buffers and other gates
set gates {
  u_clocking.u_mux_core.u_mux root
  u_clocking.u_gate_core_dp.u_icg core_datapath
  u_clocking.u_gate_s_port.u_icg sample_ports
  u_clocking.u_gate_s_dp.u_icg sample_datapath
  u_clocking.u_gate_q.u_icg quarter
  u_clocking.u_mux_ring.u_mux ring
}
proc branch {pin} {
  global gates
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $gates $name]} {
      return [dict get $gates $name]
    }
    switch -regexp -- [get_property $cell ref_name] {
      {^(BUF|HB|INV|CKINV)} { set pin [get_pins -of_objects $cell -filter "direction == input"] }
      {^ICG} { set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] }
      default { return "" }
    }
  }
  return ""
}

# Register and SRAM clock pins
# A pin's latency is the mean of its early and late rising arrivals, which takes out the
# 5% derates. Every register here samples on the rising edge.
set sinks {}
set branch_of_net {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $early] || ![string is double -strict $late]} {
    fail "$name: clocks {$clocks}, arrivals {$early} {$late}"
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $branch_of_net $net]} {
    dict set branch_of_net $net [branch $pin]
  }
  set branch [dict get $branch_of_net $net]
  if {$branch eq ""} {
    fail "$name: clock does not trace back to a gate or bypass mux of u_clocking"
    continue
  }
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  dict set sinks $instance [list $name $clocks $branch [expr {($early + $late) / 2}]]
}
if {![dict size $sinks]} {
  fail "no register clock pin found"
}

# Insertion delay by branch
# The limits hold at SS. Each branch must carry the clock of its domain.
set insertion_limit {root 350 core_datapath 350 sample_ports 420 sample_datapath 420 quarter 420}
set branch_clock {root clk_core core_datapath clk_core sample_ports clk_s sample_datapath clk_s quarter clk_q ring ring_clk}
puts "\ninsertion delay (ps, from the clock port, mean of early and late)"
puts [format "  %-16s %-9s %6s %8s %8s %8s %6s" branch clock sinks min mean max limit]
foreach branch {root core_datapath sample_ports sample_datapath quarter ring} {
  set times {}
  set seen {}
  dict for {instance sink} $sinks {
    lassign $sink name clock sink_branch latency
    if {$sink_branch eq $branch} {
      lappend times $latency
      dict set seen $clock 1
    }
  }
  if {![llength $times]} {
    fail "branch $branch has no sinks"
    continue
  }
  set clocks [dict keys $seen]
  if {$mode eq "func" && $clocks ne [dict get $branch_clock $branch]} {
    fail "branch $branch carries {$clocks}, expected [dict get $branch_clock $branch]"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set limit [expr {$mode eq "func" && $corner eq "SS" && [dict exists $insertion_limit $branch] ? [dict get $insertion_limit $branch] : "-"}]
  puts [format "  %-16s %-9s %6d %8.1f %8.1f %8.1f %6s" $branch [join $clocks ,] [llength $times] $low $mean $high $limit]
  if {$limit ne "-" && $high > $limit} {
    fail [format "insertion delay of branch %s reaches %.1f ps, limit %s" $branch $high $limit]
  }
}

# Skew within each domain
# Judged at SS and FF in the functional mode, with SRAM clock pins included.
set judged [expr {$mode eq "func" && $corner in {SS FF}}]
set skew_limit 80.0
puts "\nskew (ps, latest minus earliest clock pin of the domain)"
set latency_of {}
dict for {instance sink} $sinks {
  lassign $sink name clock branch latency
  dict lappend latency_of $clock [list $latency $name]
}
dict for {clock entries} $latency_of {
  set entries [lsort -real -index 0 $entries]
  lassign [lindex $entries 0] low earliest
  lassign [lindex $entries end] high latest
  set skew [expr {$high - $low}]
  puts [format "  %-9s %6d sinks %7.1f  %s (earliest %s, latest %s)" $clock [llength $entries] $skew \
    [expr {$judged ? "limit $skew_limit" : "not judged here"}] $earliest $latest]
  if {$judged && $skew > $skew_limit} {
    fail [format "skew of %s is %.1f ps, limit %.0f" $clock $skew $skew_limit]
  }
}

# Skew at crossings between clk_core, clk_s and clk_q
# Every register or SRAM data input on one of these clocks is traced back to every
# register that launches into it. SI and SE are left out: in func they carry no data.
if {$mode eq "func"} {
  set core_clocks {clk_core clk_s clk_q}
  set pairs {}
  set worst {}
  set endpoints [get_pins -of_objects [all_registers] \
    -filter "direction == input && is_clock == 0 && lib_pin_name != SI && lib_pin_name != SE"]
  foreach endpoint $endpoints {
    set capture [get_full_name [get_cells -of_objects $endpoint]]
    if {![dict exists $sinks $capture]} {
      continue
    }
    lassign [dict get $sinks $capture] capture_pin capture_clock - capture_latency
    if {$capture_clock ni $core_clocks} {
      continue
    }
    foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
      set start_name [get_full_name $start]
      set launch [string range $start_name 0 [expr {[string last / $start_name] - 1}]]
      if {![dict exists $sinks $launch] || [lindex [dict get $sinks $launch] 0] ne $start_name} {
        continue
      }
      lassign [dict get $sinks $launch] - launch_clock - launch_latency
      if {$launch_clock ni $core_clocks || $launch_clock eq $capture_clock} {
        continue
      }
      set key "$launch_clock $capture_clock"
      dict set pairs $key "$launch $capture" 1
      set difference [expr {$capture_latency - $launch_latency}]
      if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $difference $launch $capture]
      }
    }
  }
  puts "\ncrossing skew (ps, capture minus launch clock arrival, over every register pair)"
  foreach launch_clock $core_clocks {
    foreach capture_clock $core_clocks {
      set key "$launch_clock $capture_clock"
      if {![dict exists $worst $key]} {
        continue
      }
      lassign [dict get $worst $key] difference launch capture
      puts [format "  %-8s -> %-8s %7d pairs  worst %+7.1f  %s  (%s -> %s)" $launch_clock $capture_clock \
        [dict size [dict get $pairs $key]] $difference [expr {$judged ? "limit $skew_limit" : "not judged here"}] $launch $capture]
      if {$judged && abs($difference) > $skew_limit} {
        fail [format "crossing %s to %s has %.1f ps of skew, limit %.0f" $launch_clock $capture_clock $difference $skew_limit]
      }
    }
  }
  if {![dict size $worst]} {
    fail "no crossing path found between clk_core, clk_s and clk_q"
  }
}

# Clock slew at every pin that a clock reaches
# The kit's 60 ps clock-pin limit is shown for information where the SDC sets none.
set kit_slew_limit 60.0
set worst_slew {}
set over 0
set count 0
foreach pin [get_pins -of_objects [get_cells *]] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {![llength $clocks]} {
    continue
  }
  incr count
  set slew [get_property $pin slew_max]
  set limit ""
  foreach clock $clocks {
    if {[dict exists $slew_limit $clock] && ($limit eq "" || [dict get $slew_limit $clock] < $limit)} {
      set limit [dict get $slew_limit $clock]
    }
  }
  if {$limit ne "" && $slew > $limit} {
    incr over
    if {$over <= 10} {
      fail [format "clock slew %.2f ps at %s, limit %s" $slew [get_full_name $pin] $limit]
    }
  }
  if {![llength $worst_slew] || $slew > [lindex $worst_slew 0]} {
    set worst_slew [list $slew [get_full_name $pin] $limit]
  }
}
puts "\nclock slew (ps)"
if {!$count} {
  fail "no clock pin found for the slew check"
} else {
  lassign $worst_slew slew name limit
  puts [format "  %d clock pins, worst %.1f at %s" $count $slew $name]
  if {![dict size $slew_limit]} {
    puts [format "  the SDC sets no set_max_transition -clock_path; against the kit's %.0f ps for information: %s" \
      $kit_slew_limit [expr {$slew > $kit_slew_limit ? "over" : "within"}]]
  } else {
    puts "  SDC clock-path limits: $slew_limit; $over pins over"
  }
}

if {[llength $failures]} {
  puts "\nclock_tree $corner $mode: FAIL ([llength $failures] findings)"
  exit 1
}
puts "\nclock_tree $corner $mode: PASS"
