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
      set loads {}
      set xs {}
      set ys {}
      foreach entry $group {
        lassign $entry iterm x y
        lappend loads $iterm
        lappend xs $x
        lappend ys $y
      }
      flow::add_clock_buffer $far_master clock_far_$far_count $net $loads \
        [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      incr far_count
      incr far_pins [llength $loads]
    }
  }
}
puts "Far clock pins: $far_pins pins more than $::env(CLOCK_FAR_PIN) um from their driver,\
  behind $far_count buffers"

# Far enable gates
# The tree builder moves the enable gates of synthesis from the tap towards their
# registers, up to 55 um off, and the root gate then drove their wires directly: 106 ps of
# clock slew at SS on one in a trial. The far ones share a BUFx16f beside the root gate.
set gate_driver_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set gate_far_count 0
foreach root_gate [flow::find_insts u_clocking.u_gate_*.u_icg] {
  set net [[$root_gate findITerm GCLK] getNet]
  lassign [[$root_gate findITerm GCLK] getAvgXY] - driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  flow::add_clock_buffer $gate_driver_master gate_far_$gate_far_count $net $far $driver_x $driver_y
  incr gate_far_count
  puts "[$root_gate getName]: [llength $far] enable gates more than $::env(CLOCK_FAR_PIN) um off"
}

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
set branch_latest [dict create]
dict for {key times} $arrivals {
  lassign $key branch kind
  if {$kind eq "reg"} {
    dict set branch_mean $branch [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set branch_latest $branch [tcl::mathfunc::max {*}$times]
  }
}

# SRAM clock pins
# Each SRAM gets a branch of its own from its gate at the tap: a chain of BUFx16f repeaters
# at most SRAM_CLOCK_STEP um apart, out along the row's foot and up the channel to a
# buffer beside the pin. BUFx4 pads ahead of that last buffer then bring the pin to
# SRAM_CLOCK_ADVANCE ps ahead of its branch's mean, which cuts the hold buffers on its
# inputs, but never more than SRAM_CLOCK_SKEW ps ahead of the branch's latest register.
# The pads stand beside the pin, since the tap is crowded and pads spread there by
# legalization drove long wires. Hung on a tree net through one long wire instead, the
# lane 0 bank's pin was estimated at 299 ps and came out at 382 ps, with 300 ps of slew,
# once routed. Short segments keep the placement estimate close to the extracted figure.

# Points from one location to another, first along x and then along y, at most step apart,
# from the start to the end
proc chain_points {x0 y0 x1 y1 step} {
  set points [list [list $x0 $y0]]
  foreach {from to fixed axis} [list $x0 $x1 $y0 x $y0 $y1 $x1 y] {
    set count [expr {int(ceil(abs($to - $from) / double($step)))}]
    for {set index 1} {$index <= $count} {incr index} {
      set value [expr {round($from + ($to - $from) * $index / double($count))}]
      lappend points [expr {$axis eq "x" ? [list $value $fixed] : [list $fixed $value]}]
    }
  }
  return $points
}

set block [flow::block]
set repeater_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set step [flow::to_dbu $::env(SRAM_CLOCK_STEP)]
set beside [flow::to_dbu [expr {$::env(SRAM_HALO) + 1.5}]]
set sram_chains {}
set chain_last [dict create]
set sram_index 0
foreach entry $::sram_clock_nets {
  lassign $entry name net_name
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  set net [$block findNet $net_name]
  lassign [$pin getAvgXY] - pin_x pin_y
  lassign [[$net getFirstOutput] getAvgXY] - tap_x tap_y
  set box [$macro getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set end_x [expr {[$box xMin] - $beside}]
  } else {
    set end_x [expr {[$box xMax] + $beside}]
  }
  set input $net
  set buffers {}
  foreach point [chain_points $tap_x $tap_y $end_x $pin_y $step] {
    set buffer [flow::add_clock_buffer $repeater_master sram_clock_${sram_index}_[llength $buffers] \
      $input {} {*}$point]
    set input [[$buffer findITerm Y] getNet]
    lappend buffers $buffer
  }
  $pin connect $input
  lappend sram_chains [list $name $pin [llength $buffers] $sram_index]
  dict set chain_last $sram_index [lindex $buffers end]
  incr sram_index
}
detailed_placement

foreach pass {1 2} {
  estimate_parasitics -placement
  foreach chain $sram_chains {
    lassign $chain name pin repeaters index
    set branch [flow::clock_branch $pin]
    set target [expr {max([dict get $branch_mean $branch] - $::env(SRAM_CLOCK_ADVANCE),
                          [dict get $branch_latest $branch] - $::env(SRAM_CLOCK_SKEW))}]
    set latency [pin_latency $pin]
    set count [expr {max(0, int(round(($target - $latency) / $pad_step)))}]
    puts [format "pass %d %-36s %d repeaters, %6.1f ps before %d pads (target %6.1f)" $pass $name \
      $repeaters $latency $count $target]
    set last [dict get $chain_last $index]
    lassign [$last getLocation] last_x last_y
    for {set pad 0} {$pad < $count} {incr pad} {
      set input [$last findITerm A]
      flow::add_clock_buffer $pad_master sram_clock_pad_${index}_${pass}_$pad [$input getNet] \
        [list $input] $last_x $last_y
    }
  }
  detailed_placement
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
