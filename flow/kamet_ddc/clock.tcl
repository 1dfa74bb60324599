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

# Clock pins of one tree net, the tree's dummy loads among them
proc tree_registers {net} {
  set found {}
  foreach tree [tree_nets $net] {
    foreach iterm [$tree getITerms] {
      if {![$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Mean insertion delay (ps) of every tree net out of the taps, from one timing update
proc tree_means {trees} {
  estimate_parasitics -placement
  set latency [dict create]
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
      dict set latency [sta::sta_to_db_pin $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
  }
  set means [dict create]
  dict for {name registers} $trees {
    set times {}
    foreach iterm $registers {
      if {[dict exists $latency $iterm]} {
        lappend times [dict get $latency $iterm]
      }
    }
    dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# Far clock pins
# A register or gate that stands far from the rest of its tree hangs on whichever tree net
# was nearest. In the first full run with clock taps, 100 clock pins stood more than 30 um
# from their net's driver, up to 145 um, and one reached 102 ps of clock slew at TT. Every clock pin more
# than CLOCK_FAR_PIN um from its driver gets a buffer beside it, shared with the far pins
# of the same net within half that distance of the first.
set block [flow::block]
set far_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set far_limit [flow::to_dbu $::env(CLOCK_FAR_PIN)]
set far_count 0
set far_pins 0
foreach root $::clock_tree_nets {
  foreach net [tree_nets [$block findNet $root]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || [$master isBlock] || [string match BUF* [$master getName]] ||
          [string match *INV* [$master getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
        lappend far [list $iterm $x $y]
      }
    }
    while {[llength $far] > 0} {
      lassign [lindex $far 0] - first_x first_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry - x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $far_limit / 2} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set buffer [odb::dbInst_create $block $far_master clock_far_$far_count]
      set link [odb::dbNet_create $block clock_far_net_$far_count]
      $link setSigType CLOCK
      incr far_count
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $link
      set xs {}
      set ys {}
      foreach entry $group {
        lassign $entry iterm x y
        $iterm disconnect
        $iterm connect $link
        lappend xs $x
        lappend ys $y
        incr far_pins
      }
      $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $buffer setPlacementStatus PLACED
    }
  }
}
puts "Far clock pins: $far_pins pins more than $::env(CLOCK_FAR_PIN) um from their driver,\
  behind $far_count buffers"

# Padding at the taps
# Every tree out of a tap is padded at its root to the slowest tree of all, in steps of
# one BUFx4 (about 20 ps at SS), rounded down so that no tree passes the slowest. The
# ring trees are padded too: in shift both muxes select scan_clk, and the transfer paths
# from the ring node into the core are then timed for hold on one clock. The second
# pass, with the pads in place, only adds where the first came up short.
set block [flow::block]
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set pad_step 19.5
set pad_count 0
set trees [dict create]
foreach name $::clock_tree_nets {
  dict set trees $name [tree_registers [$block findNet $name]]
}
set means [tree_means $trees]
set target [tcl::mathfunc::max {*}[dict values $means]]
foreach pass {1 2} {
  dict for {name mean} $means {
    set count [expr {int(floor(($target - $mean) / $pad_step))}]
    set net [$block findNet $name]
    for {set index 0} {$index < $count} {incr index} {
      set driver [$net getFirstOutput]
      set pad [odb::dbInst_create $block $pad_master tap_pad_$pad_count]
      set link [odb::dbNet_create $block tap_pad_net_$pad_count]
      $link setSigType CLOCK
      incr pad_count
      $driver disconnect
      $driver connect $link
      [$pad findITerm A] connect $link
      [$pad findITerm Y] connect $net
      lassign [$driver getAvgXY] - x y
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
    }
    dict set added $pass $name [expr {max($count, 0)}]
  }
  set before $means
  set means [tree_means $trees]
  dict for {name mean} $means {
    puts [format "pass %d %-22s %5d registers %6.1f ps, %2d pads, %6.1f ps (target %6.1f)" \
      $pass $name [llength [dict get $trees $name]] [dict get $before $name] \
      [dict get $added $pass $name] $mean $target]
  }
}
detailed_placement
estimate_parasitics -placement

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
# Each SRAM goes back on its own branch through a buffer of its own, driven from the tree
# net that clocks the pin closest to SRAM_CLOCK_ADVANCE ps before the branch's registers,
# which cuts the hold buffers on its inputs. That net is an upper level of the tree, in the
# trunk channel up to 140 um away. Hung on it directly, the pin's wire loaded its other
# sinks (one register reached 102 ps of clock slew at TT), so the buffer stands beside the
# net's driver and takes the long wire alone. Every tree net of the branch is a
# candidate: its driver's arrival plus what the buffer and wire added on the nearest net
# estimates the pin's, and the 8 best estimates are tried. Trying only the 16 nearest
# nets missed the target by up to 70 ps.
# Connects an SRAM's clock buffer to a tree net and stands it beside the net's driver
proc hang_sram_buffer {buffer net} {
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] - x y
  [$buffer findITerm A] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set block [flow::block]
set sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set sram_index 0
foreach entry $::sram_clock_nets {
  lassign $entry name net_name
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] - pin_x pin_y
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$sram_index]
  set sram_net [odb::dbNet_create $block sram_clock_net_$sram_index]
  $sram_net setSigType CLOCK
  incr sram_index
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  set input [$buffer findITerm A]
  set candidates {}
  foreach net [tree_nets [$block findNet $net_name]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
        [string match sram_clock_buffer_* [[$driver getInst] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] - x y
    lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net [pin_latency $driver]]
  }
  if {[llength $candidates] == 0} {
    error "no tree net of $net_name for $name"
  }
  set candidates [lsort -real -index 0 $candidates]
  lassign [lindex $candidates 0] - nearest nearest_driver
  hang_sram_buffer $buffer $nearest
  set target [expr {[dict get $branch_mean [flow::clock_branch $pin]] - $::env(SRAM_CLOCK_ADVANCE)}]
  set added [expr {[pin_latency $pin] - $nearest_driver}]
  $input disconnect
  set ranked [lsort -real -index 0 [lmap candidate $candidates {
    list [expr {abs([lindex $candidate 2] + $added - $target)}] {*}[lrange $candidate 0 1]
  }]]
  set best ""
  foreach candidate [lrange $ranked 0 7] {
    lassign $candidate - distance net
    hang_sram_buffer $buffer $net
    set latency [pin_latency $pin]
    if {$best eq "" || abs($latency - $target) < abs([lindex $best 0] - $target)} {
      set best [list $latency $net $distance]
    }
    $input disconnect
  }
  lassign $best latency net distance
  hang_sram_buffer $buffer $net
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
