# Flow helpers shared by the block scripts (OpenROAD, on top of ORFS)

namespace eval flow {}

proc flow::block {{block ""}} {
  return [expr {$block eq "" ? [ord::get_db_block] : $block}]
}

proc flow::dbu {} {
  return [[[ord::get_db] getTech] getDbUnitsPerMicron]
}

proc flow::to_um {value} {
  return [expr {double($value) / [flow::dbu]}]
}

proc flow::to_dbu {value} {
  return [expr {round($value * [flow::dbu])}]
}

# A clock buffer named name, placed at x y, with its input on net and the given loads
# moved to its output net (name_net)
proc flow::add_clock_buffer {master name net loads x y} {
  set block [flow::block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Snap a length in um down to a multiple of pitch (um)
proc flow::snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc flow::site {} {
  foreach row [[flow::block] getRows] {
    return [$row getSite]
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach site [$lib getSites] {
      if {[$site getName] eq $::env(PLACE_SITE)} {
        return $site
      }
    }
  }
  error "site $::env(PLACE_SITE) not found"
}

proc flow::core_box {{block ""}} {
  set core [[flow::block $block] getCoreArea]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {flow::to_um $value}]
}

proc flow::die_box {{block ""}} {
  set die [[flow::block $block] getDieArea]
  return [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {flow::to_um $value}]
}

proc flow::inst_box {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {flow::to_um $value}]
}

proc flow::master_area {master} {
  return [expr {[flow::to_um [$master getWidth]] * [flow::to_um [$master getHeight]]}]
}

# Instances whose name matches a glob pattern, in name order
proc flow::find_insts {pattern} {
  set found {}
  foreach inst [[flow::block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc flow::macros {{block ""}} {
  set found {}
  foreach inst [[flow::block $block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Cell kind from the master name (ASAP7)
proc flow::cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  switch -glob -- $name {
    TAPCELL* { return tap }
    FILLER* - DECAP* { return fill }
    TIEHI* - TIELO* { return tie }
    ICG* { return clock_gate }
    SDF* - DFF* - DHL* - DLL* { return flop }
    BUF* - HB* { return buffer }
    INV* { return inverter }
    default { return logic }
  }
}

proc flow::cell_kinds {} {
  set kinds [dict create]
  foreach kind {logic inverter buffer flop clock_gate tie tap fill macro} {
    dict set kinds $kind [list 0 0.0]
  }
  foreach inst [[flow::block] getInsts] {
    set master [$inst getMaster]
    set kind [flow::cell_kind $master]
    lassign [dict get $kinds $kind] count area
    dict set kinds $kind [list [incr count] [expr {$area + [flow::master_area $master]}]]
  }
  return $kinds
}

proc flow::report_cell_kinds {title} {
  set kinds [flow::cell_kinds]
  set total_count 0
  set total_area 0.0
  puts "\n$title"
  puts [format "  %-12s %8s %12s" kind cells "area (um2)"]
  dict for {kind figures} $kinds {
    lassign $figures count area
    puts [format "  %-12s %8d %12.1f" $kind $count $area]
    incr total_count $count
    set total_area [expr {$total_area + $area}]
  }
  puts [format "  %-12s %8d %12.1f" total $total_count $total_area]
  return $kinds
}

# Share of each threshold voltage among the standard cells (taps and fill left out)
proc flow::report_vt_mix {} {
  set counts [dict create LVT 0 RVT 0 SLVT 0]
  set total 0
  foreach inst [[flow::block] getInsts] {
    set master [$inst getMaster]
    if {[flow::cell_kind $master] in {macro tap fill}} {
      continue
    }
    switch -glob -- [$master getName] {
      *_ASAP7_75t_SL { dict incr counts SLVT }
      *_ASAP7_75t_L { dict incr counts LVT }
      *_ASAP7_75t_R { dict incr counts RVT }
    }
    incr total
  }
  set shares {}
  dict for {flavour count} $counts {
    lappend shares [format "%s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
  }
  puts "Threshold voltages: [join $shares {, }]"
  return $counts
}

# Cell area and macro area in um2 (taps and fill left out)
proc flow::design_area {{block ""}} {
  set cells 0.0
  set macros 0.0
  foreach inst [[flow::block $block] getInsts] {
    set master [$inst getMaster]
    switch [flow::cell_kind $master] {
      macro { set macros [expr {$macros + [flow::master_area $master]}] }
      tap - fill {}
      default { set cells [expr {$cells + [flow::master_area $master]}] }
    }
  }
  return [list $cells $macros]
}

proc flow::port_names {pattern} {
  set names {}
  foreach bterm [[flow::block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Worst slack and total negative slack of each clock's endpoints at one corner, for setup
# (max) or hold (min)
proc flow::report_clock_slack {corner {delay max}} {
  puts [format "\n%s at %s" [expr {$delay eq "max" ? "Setup" : "Hold"}] $corner]
  puts [format "%-10s %12s %12s %10s" clock "WNS (ps)" "TNS (ps)" endpoints]
  foreach clock [sta::sort_by_name [sta::all_clocks]] {
    set name [sta::get_name $clock]
    set worst ""
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $delay -to [get_clocks $name] -corner $corner \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
      incr count
    }
    if {$worst eq ""} {
      puts [format "%-10s %12s %12s %10d" $name - - 0]
    } else {
      puts [format "%-10s %12.1f %12.1f %10d" $name $worst $total $count]
    }
  }
}

# Logic channels of the SRAM row, west to east, as {x0 x1} in um: the gaps between
# neighbouring macros that are at least SRAM_CHANNEL_MIN wide
proc flow::sram_channels {{block ""}} {
  set row {}
  foreach macro [flow::macros $block] {
    lappend row [flow::inst_box $macro]
  }
  set row [lsort -real -index 0 $row]
  set channels {}
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [lindex $row [expr {$index - 1}] 2]
    set east [lindex $row $index 0]
    if {$east - $west >= $::env(SRAM_CHANNEL_MIN)} {
      lappend channels [list $west $east]
    }
  }
  return $channels
}

# The channel that holds the middle of the core, or else the nearest one. The clock
# trunk rises there from the south edge.
proc flow::trunk_channel {{block ""}} {
  lassign [flow::core_box $block] x0 - x1
  set middle [expr {($x0 + $x1) / 2}]
  set best ""
  set best_distance ""
  foreach channel [flow::sram_channels $block] {
    lassign $channel west east
    set distance [expr {$middle < $west ? $west - $middle : ($middle > $east ? $middle - $east : 0.0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $channel
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "the SRAM row has no logic channel"
  }
  return $best
}

# The clk_core tap, {x y} in um: the middle of the trunk channel's mouth, just below the
# SRAM row and its halo
proc flow::core_tap {{block ""}} {
  lassign [flow::trunk_channel $block] west east
  set row_bottom [lindex [flow::core_box $block] 3]
  foreach macro [flow::macros $block] {
    set row_bottom [expr {min($row_bottom, [lindex [flow::inst_box $macro] 1])}]
  }
  return [list [expr {($west + $east) / 2}] [expr {$row_bottom - $::env(SRAM_HALO) - 3}]]
}

# The box that placement keeps free at the clk_core tap, {x0 y0 x1 y1} in um, from
# CLOCK_TAP_BOX (width and height): centred across the tap, its top 2 um above it
proc flow::core_tap_box {{block ""}} {
  lassign [flow::core_tap $block] x y
  lassign $::env(CLOCK_TAP_BOX) width height
  return [list [expr {$x - $width / 2.0}] [expr {$y + 2 - $height}] [expr {$x + $width / 2.0}] \
    [expr {$y + 2}]]
}

# Removes the placement blockage over the clock tap box; exactly one must stand there
proc flow::open_tap_box {{block ""}} {
  set tap_box [lmap value [flow::core_tap_box $block] {flow::to_dbu $value}]
  set opened 0
  foreach blockage [[flow::block $block] getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $tap_box} {
      odb::dbBlockage_destroy $blockage
      incr opened
    }
  }
  if {$opened != 1} {
    error "expected one placement blockage over the clock tap box, found $opened"
  }
}

# Clock branch of a register or SRAM clock pin (dbITerm): the root gate or bypass mux that
# its clock passes last, found through the tree's buffers and the enable gates of
# synthesis. Branches are named after the gate instance (u_gate_s_dp and so on).
proc flow::clock_branch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp {^u_clocking\.(u_gate_\w+|u_mux_\w+)} $name -> branch]} {
      return $branch
    }
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set input_term [$inst findITerm $input]
    if {$input_term eq "NULL"} {
      return ""
    }
    set net [$input_term getNet]
  }
  return ""
}

# Insertion delay of every register and SRAM clock pin by branch, at each corner: the mean
# of early and late arrival, as the port budgets take it (clock_arrival comes from the
# sign-off helpers that the constraints source)
proc flow::report_clock_branches {} {
  set arrivals [dict create]
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set branch [flow::clock_branch $iterm]
      set kind [expr {[[$iterm getInst] isBlock] ? "sram" : "reg"}]
      dict for {corner time} $corners {
        dict lappend arrivals [list $branch $kind $corner] [expr {$time * 1e12}]
      }
    }
  }
  puts [format "\n%-18s %-5s %-6s %6s %8s %8s %8s %8s" branch sinks corner count "min ps" "mean ps" "max ps" "spread"]
  foreach key [lsort [dict keys $arrivals]] {
    set times [dict get $arrivals $key]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-18s %-5s %-6s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $times] $low $mean $high [expr {$high - $low}]]
  }
  return $arrivals
}

# Boxes are {x0 y0 x1 y1} in um
proc flow::overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 0.001 && $bx0 < $ax1 - 0.001 && $ay0 < $by1 - 0.001 && $by0 < $ay1 - 0.001}]
}

proc flow::grow {box dx dy} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

# Checks print one line each and count their failures
set flow::failures 0

proc flow::judge {ok item detail} {
  puts [format "%-5s %-15s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr flow::failures
  }
}

proc flow::finish_checks {title} {
  if {$flow::failures > 0} {
    puts "$title: $flow::failures failed"
    exit 1
  }
  puts "$title: all passed"
}

# Unit of an instance or pin name: the first level, with the lane index folded
proc flow::unit_of {name} {
  set name [string map {\\ {}} $name]
  if {![string match *.* $name] && ![string match */* $name]} {
    return top
  }
  return [regsub {\[[0-9]+\]} [lindex [split $name ./] 0] {[*]}]
}

# Kind of a hold endpoint: the SRAM, a scan input, another register pin or a port
proc flow::endpoint_kind {pin} {
  if {[get_cells -quiet -of_objects $pin] eq ""} {
    return port
  }
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    return sram
  }
  return [get_property $pin lib_pin_name]
}

# Hold endpoints under the margin (ps) at one corner, by launch clock, capture clock, unit
# and endpoint kind, with the delay that each class lacks
proc flow::report_hold_classes {corner margin} {
  set classes [dict create]
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                  -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_property $path endpoint]
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    set key [list [expr {$launch eq "" ? "-" : [get_name $launch]}] \
      [expr {$capture eq "" ? "-" : [get_name $capture]}] \
      [flow::unit_of [get_full_name $endpoint]] [flow::endpoint_kind $endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $classes $key]} {
      dict set classes $key [list 0 0.0 $slack]
    }
    lassign [dict get $classes $key] count lacking worst
    dict set classes $key [list [incr count] [expr {$lacking + $margin - $slack}] [expr {min($worst, $slack)}]]
  }
  set rows [lsort -real -decreasing -index 5 [lmap {key value} $classes {concat $key $value}]]
  set total_count 0
  set total_lacking 0.0
  puts [format "\nHold endpoints under %s ps at %s" $margin $corner]
  puts [format "%-9s %-9s %-18s %-5s %9s %12s %10s" launch capture unit kind endpoints "lacking (ps)" "WNS (ps)"]
  foreach row $rows {
    lassign $row launch capture unit kind count lacking worst
    puts [format "%-9s %-9s %-18s %-5s %9d %12.0f %10.1f" $launch $capture $unit $kind $count $lacking $worst]
    incr total_count $count
    set total_lacking [expr {$total_lacking + $lacking}]
  }
  puts [format "%-44s %9d %12.0f" total $total_count $total_lacking]
}

# Hold buffers of the repair (instances named hold*), by the unit and kind of the first
# pin past them that is not another hold buffer (a gate of flat synthesis is in "top")
proc flow::report_hold_buffers {title} {
  set counts [dict create]
  set total 0
  foreach inst [[flow::block] getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    incr total
    set net [[$inst getFirstOutput] getNet]
    set kind ""
    for {set depth 0} {$depth < 64 && $kind eq ""} {incr depth} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match hold* [$load getName]]} {
          set next [[$load getFirstOutput] getNet]
          continue
        }
        set master [[$load getMaster] getName]
        if {[string match fakeram* $master]} {
          set pin sram
        } elseif {[regexp {^(SDF|DFF|ICG)} $master]} {
          set pin [[$iterm getMTerm] getName]
        } else {
          set pin logic
        }
        set kind [list [flow::unit_of [$load getName]] $pin]
        break
      }
      if {$kind eq "" && ($next eq "" || $next eq "NULL")} {
        set kind [list top port]
      }
      set net $next
    }
    if {$kind eq ""} {
      set kind {chain over_64}
    }
    dict incr counts $kind
  }
  puts "\n$title: $total hold buffers"
  puts [format "%-18s %-5s %8s" unit kind buffers]
  foreach {key count} [lsort -stride 2 -integer -decreasing -index 1 $counts] {
    puts [format "%-18s %-5s %8d" {*}$key $count]
  }
}
