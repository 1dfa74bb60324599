# kamet_ddc floorplan: the SRAM row along the north edge

source $::env(FLOW_LIB)/flow.tcl

# SRAMs from west to east
# The history banks come first in lane order, then the two coefficient banks at the
# north-east corner, next to the gain engine.
set banks [flow::find_insts {g_lane*.u_bank.u_sram.u_macro}]
set coefficients [concat \
  [flow::find_insts {u_gain_engine.u_coef_even.u_macro}] \
  [flow::find_insts {u_gain_engine.u_coef_odd.u_macro}]]
if {[llength $coefficients] != 2 || [llength $banks] < 2} {
  error "expected two coefficient banks and the history banks, found [llength $coefficients] and [llength $banks]"
}
if {[llength $banks] + 2 != [llength [flow::macros]]} {
  error "the SRAM row does not hold every macro"
}

# Orientation
# Every pin of the SRAM lies on its west edge (R0). The banks alternate east-facing (MY)
# and west-facing (R0), so that neighbours back onto each other and face in pairs across
# a logic channel. The even coefficient bank faces east and the odd one west, across the
# gain engine's channel.
set row {}
set index 0
foreach macro $banks {
  lappend row [list $macro [expr {$index % 2 == 0 ? "MY" : "R0"}]]
  incr index
}
lappend row [list [lindex $coefficients 0] MY] [list [lindex $coefficients 1] R0]

# Channels
# A channel opens east of every east-facing SRAM except the last of the row. The row
# spans the core from edge to edge, so the channels share what the SRAMs leave.
lassign [flow::core_box] core_x0 core_y0 core_x1 core_y1
set macro_width [flow::to_um [[[lindex $banks 0] getMaster] getWidth]]
set macro_height [flow::to_um [[[lindex $banks 0] getMaster] getHeight]]
set channel_count 0
foreach entry [lrange $row 0 end-1] {
  if {[lindex $entry 1] eq "MY"} {
    incr channel_count
  }
}
set site_width [flow::to_um [[flow::site] getWidth]]
set channel [flow::snap [expr {($core_x1 - $core_x0 - [llength $row] * $macro_width) / $channel_count}] $site_width]
if {$channel < $::env(SRAM_CHANNEL_MIN)} {
  error [format "SRAM channels of %.2f um are under the %.1f um minimum" $channel $::env(SRAM_CHANNEL_MIN)]
}
puts [format "SRAM row: %d macros, %d channels of %.2f um" [llength $row] $channel_count $channel]

# Placement, flush with the north edge
# place_macro puts the pins on their M4 tracks and rounds the origin to the nearest one,
# which can be past the core's edge. An SRAM that sticks out is lowered by the overshoot
# and one track pitch, so that the next rounding lands on a lower track.
set track_pitch [flow::to_um [[[[ord::get_db] getTech] findLayer M4] getPitch]]
proc place_inside {macro x y orientation top pitch} {
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    $macro setPlacementStatus UNPLACED
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation
    set overshoot [expr {[lindex [flow::inst_box $macro] 3] - $top}]
    if {$overshoot <= 0.0005} {
      return
    }
    set y [expr {$y - $overshoot - $pitch}]
  }
  error "[$macro getName] does not fit under the core's north edge"
}

set x $core_x0
set y [expr {$core_y1 - $macro_height}]
set last [lindex $row end 0]
foreach entry $row {
  lassign $entry macro orientation
  if {$macro eq $last} {
    set x [expr {$core_x1 - $macro_width}]
  }
  place_inside $macro $x $y $orientation $core_y1 $track_pitch
  set x [expr {$x + $macro_width}]
  if {$orientation eq "MY" && $macro ne $last} {
    set x [expr {$x + $channel}]
  }
}
foreach entry $row {
  set macro [lindex $entry 0]
  puts [format "  %-40s %-3s %8.3f %8.3f" [$macro getName] [$macro getOrient] {*}[lrange [flow::inst_box $macro] 0 1]]
}
