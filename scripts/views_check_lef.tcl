# Abstract LEF read back and held to the floorplan (openroad)

set lef $::env(LEF)
set netlist $::env(NETLIST)
set failures 0

proc result {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "lef: [expr {$ok ? "pass" : "FAIL"}]  $text"
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Floorplan figures, from the block's flow settings and power grid
set config [read_text flow/kamet_ddc/config.mk]
foreach name {FROZEN_DIE CORE_MARGIN_TARGET SRAM_HALO MAX_ROUTING_LAYER} {
  if {![regexp -line "^export $name = (.+)$" $config -> value]} {
    error "$name not found in flow/kamet_ddc/config.mk"
  }
  set figure($name) [string trim $value]
}
lassign $figure(FROZEN_DIE) die_width die_height
set margin $figure(CORE_MARGIN_TARGET)
if {![regexp {add_pdn_stripe -grid core -layer M7 -width (\S+) -spacing \S+ -pitch (\S+)} \
        [read_text flow/kamet_ddc/pdn.tcl] -> strap_width strap_pitch]} {
  error "no M7 strap in flow/kamet_ddc/pdn.tcl"
}
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/fakeram_256x128.lef
read_lef $lef
set sram [[ord::get_db] findMaster fakeram_256x128]
set master [[ord::get_db] findMaster kamet_ddc]
if {$master eq "NULL"} {
  error "no macro kamet_ddc in $lef"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# The SRAM row stands flush with the top of the core, with its halo below it. The side
# pins stay in the band under it.
set band_bottom $margin
set band_top [expr {$die_height - $margin - [um [$sram getHeight]] - $figure(SRAM_HALO)}]
set epsilon 0.0005

# Size
set width [um [$master getWidth]]
set height [um [$master getHeight]]
result [expr {abs($width - $die_width) < $epsilon && abs($height - $die_height) < $epsilon}] \
  [format "size %.3f x %.3f um, frozen die %.3f x %.3f" $width $height $die_width $die_height]

# Shapes of each pin
set signal_shapes {}
set supply_shapes {}
foreach term [$master getMTerms] {
  set shapes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  if {[$term getSigType] in {POWER GROUND}} {
    dict set supply_shapes [$term getName] [list [$term getSigType] $shapes]
  } else {
    dict set signal_shapes [$term getName] $shapes
  }
}

# Every port of the hand-off netlist is a pin
set ports {}
regexp {module kamet_ddc \(.*?\);(.*?)\n\s*wire } [read_text $netlist] -> declarations
foreach {whole range name} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+);} $declarations] {
  if {$range eq ""} {
    lappend ports $name
  } else {
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend ports "$name\[$bit\]"
    }
  }
}
set missing [lmap port $ports {expr {[dict exists $signal_shapes $port] ? [continue] : $port}}]
set extra [lmap pin [dict keys $signal_shapes] {expr {$pin in $ports ? [continue] : $pin}}]
result [expr {[llength $ports] > 0 && ![llength $missing] && ![llength $extra]}] \
  "[dict size $signal_shapes] signal pins for [llength $ports] netlist ports (missing {$missing}, extra {$extra})"

# Pin sides
# Sample input on the west edge and output on the east edge, both in the band under the
# SRAM row; everything else on the south edge, with the clocks side by side, the ring and
# resets west of them and the divider sync and test ports east of them.
proc side_of {name} {
  switch -glob -- $name {
    s_axis_* { return west }
    m_axis_* { return east }
    clk_core - ring_clk - scan_clk { return clock }
    ring_in_* - ring_out_* - rst_n - ring_rst_n { return south_west }
    default { return south_east }
  }
}
set misplaced {}
set spread {}
dict for {name shapes} $signal_shapes {
  set side [side_of $name]
  if {![llength $shapes]} {
    lappend misplaced "$name (no shape)"
    continue
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    switch $side {
      west { set ok [expr {$x0 < $epsilon && $y0 >= $band_bottom - $epsilon && $y1 <= $band_top + $epsilon}] }
      east { set ok [expr {$x1 > $width - $epsilon && $y0 >= $band_bottom - $epsilon && $y1 <= $band_top + $epsilon}] }
      default { set ok [expr {$y0 < $epsilon}] }
    }
    if {!$ok} {
      lappend misplaced [format "%s (%s %.3f %.3f %.3f %.3f, expected %s)" $name $layer $x0 $y0 $x1 $y1 $side]
    }
    dict lappend spread $side $x0 $x1
  }
}
result [expr {![llength $misplaced]}] [format "pin sides: %s; side pins within y %.3f to %.3f um%s" \
  [join [lmap side {west east clock south_west south_east} {
    expr {[dict exists $spread $side] ? "$side [expr {[llength [dict get $spread $side]] / 2}]" : "$side 0"}
  }] ", "] $band_bottom $band_top [expr {[llength $misplaced] ? "; misplaced: [join [lrange $misplaced 0 9] {, }]" : ""}]]

set order_ok [expr {[dict exists $spread clock] && [dict exists $spread south_west] && [dict exists $spread south_east]}]
if {$order_ok} {
  set clock_low [tcl::mathfunc::min {*}[dict get $spread clock]]
  set clock_high [tcl::mathfunc::max {*}[dict get $spread clock]]
  set west_high [tcl::mathfunc::max {*}[dict get $spread south_west]]
  set east_low [tcl::mathfunc::min {*}[dict get $spread south_east]]
  set order_ok [expr {$west_high < $clock_low && $clock_high < $east_low && $clock_high - $clock_low <= 8.0}]
  result $order_ok [format "south edge order: ring and resets to x %.3f, clocks %.3f to %.3f, sync and test from %.3f um" \
    $west_high $clock_low $clock_high $east_low]
} else {
  result 0 "south edge order: a group of pins is missing"
}

# Supply pins
# The M7 straps of the power grid, over the whole core height, one net every strap pitch
set core_top [expr {$die_height - $margin}]
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $supply_shapes $name]} {
    result 0 "supply pin $name missing"
    continue
  }
  lassign [dict get $supply_shapes $name] sig_type shapes
  set problems {}
  if {$sig_type ne $use} {
    lappend problems "use $sig_type"
  }
  set lefts {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne "M7" || abs($x1 - $x0 - $strap_width) > $epsilon || $y0 > $margin + $epsilon || $y1 < $core_top - $epsilon} {
      lappend problems [format "shape %s %.3f %.3f %.3f %.3f" $layer $x0 $y0 $x1 $y1]
    }
    lappend lefts $x0
  }
  set lefts [lsort -real $lefts]
  foreach left [lrange $lefts 0 end-1] right [lrange $lefts 1 end] {
    if {abs($right - $left - $strap_pitch) > $epsilon} {
      lappend problems [format "straps at %.3f and %.3f" $left $right]
    }
  }
  if {![llength $lefts] || [lindex $lefts 0] > $margin + $strap_pitch || [lindex $lefts end] < $width - $margin - $strap_pitch} {
    lappend problems "straps do not span the core"
  }
  result [expr {![llength $problems]}] [format "supply pin %s (%s): %d M7 straps %.3f um wide, pitch %.3f, y %.3f to %.3f%s" \
    $name $sig_type [llength $shapes] $strap_width $strap_pitch $margin $core_top \
    [expr {[llength $problems] ? "; [join [lrange $problems 0 5] {, }]" : ""}]]
}

# Obstructions
# Every routing layer up to the block's top layer is obstructed over the whole die.
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set top [[ord::get_db_tech] findLayer $figure(MAX_ROUTING_LAYER)]
set step 1.0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
    continue
  }
  set name [$layer getName]
  set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  set uncovered 0
  set points 0
  for {set x [expr {$step / 2}]} {$x < $width} {set x [expr {$x + $step}]} {
    for {set y [expr {$step / 2}]} {$y < $height} {set y [expr {$y + $step}]} {
      incr points
      set covered 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set covered 1
          break
        }
      }
      incr uncovered [expr {!$covered}]
    }
  }
  result [expr {[llength $boxes] && !$uncovered}] \
    [format "obstruction %s: %d boxes, %d of %d sample points (%.1f um grid) uncovered" $name [llength $boxes] $uncovered $points $step]
}

if {$failures} {
  puts "lef: FAIL ($failures findings)"
  exit 1
}
puts "lef: PASS"
