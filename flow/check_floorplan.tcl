# Floorplan targets on a placed database (openroad, in the ORFS environment)
#
#   CHECK_ODB         placed database (default: RESULTS_DIR/3_place.odb)
#   CHECK_FLOORPLAN   database of the floorplan step (default: RESULTS_DIR/2_1_floorplan.odb)

source $::env(FLOW_LIB)/flow.tcl

set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set floorplan [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$::env(RESULTS_DIR)/2_1_floorplan.odb"}]
read_db $placed

# Utilization at the floorplan, before taps and repair
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set floorplan_block [[$floorplan_db getChip] getBlock]
lassign [flow::design_area $floorplan_block] cell_area macro_area
lassign [flow::core_box $floorplan_block] x0 y0 x1 y1
set utilization [expr {($cell_area + $macro_area) / (($x1 - $x0) * ($y1 - $y0))}]
flow::judge [expr {abs($utilization - $::env(CORE_UTILIZATION_TARGET)) <= 0.01}] utilization \
  [format "%.1f%% of the core in cells and macros at the floorplan, target %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $::env(CORE_UTILIZATION_TARGET)}]]
odb::dbDatabase_destroy $floorplan_db

# Outline
set block [flow::block]
lassign [flow::core_box] core_x0 core_y0 core_x1 core_y1
lassign [flow::die_box] die_x0 die_y0 die_x1 die_y1
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
flow::judge [expr {abs($aspect - $::env(CORE_ASPECT_TARGET)) <= 0.01}] aspect \
  [format "core %.2f x %.2f um, %.3f to 1, target %.2f" [expr {$core_x1 - $core_x0}] \
    [expr {$core_y1 - $core_y0}] $aspect $::env(CORE_ASPECT_TARGET)]

# The die is frozen with the RTL
# The outline is judged against the specification's die and the limits' area goal, which
# the flow never reads: the outline hook builds the die from FROZEN_DIE, so comparing the
# database with that variable could not catch a drift.
proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
set project [file normalize $::env(FLOW_LIB)/../..]
set specification [read_text $project/doc/specification.rst]
if {![regexp {die is therefore\s+([0-9.]+) by ([0-9.]+) um} $specification - spec_width spec_height]} {
  error "doc/specification.rst gives no die outline in its Floorplan section"
}
set limits [read_text $project/signoff/kamet_ddc.limits.toml]
if {![regexp {figure = "die_area_um2"\s+min = ([0-9.]+)\s+max = ([0-9.]+)} $limits - area_min area_max]} {
  error "signoff/kamet_ddc.limits.toml has no die_area_um2 goal"
}
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set die_area [expr {$die_width * $die_height}]
flow::judge [expr {abs($die_width - $spec_width) < 0.0005 && abs($die_height - $spec_height) < 0.0005}] \
  outline [format "die %.3f x %.3f um, specification %.3f x %.3f" $die_width $die_height $spec_width $spec_height]
flow::judge [expr {$die_area >= $area_min && $die_area <= $area_max}] die_area \
  [format "die %.1f um2, goal %s to %s" $die_area $area_min $area_max]

# SRAM row
# One row, flush with the north edge of the core and with its west and east ends. Each
# SRAM stands upright, unrotated or mirrored, and its pin edge faces a channel of at least
# SRAM_CHANNEL_MIN.
set row {}
foreach macro [flow::macros] {
  lappend row [list [lindex [flow::inst_box $macro] 0] $macro]
}
set row [lmap entry [lsort -real -index 0 $row] {lindex $entry 1}]
set expected [concat [lmap macro [flow::find_insts {g_lane*.u_bank.u_sram.u_macro}] {$macro getName}] \
  u_gain_engine.u_coef_even.u_macro u_gain_engine.u_coef_odd.u_macro]
set names [lmap macro $row {$macro getName}]
flow::judge [expr {$names eq $expected}] sram_order "west to east: [join $names {, }]"

set flush 0.3
foreach macro $row {
  lassign [flow::inst_box $macro] mx0 my0 mx1 my1
  set name [$macro getName]
  set orientation [$macro getOrient]
  flow::judge [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] sram_fixed "$name [$macro getPlacementStatus]"
  flow::judge [expr {$orientation in {R0 MY}}] sram_upright "$name $orientation"
  flow::judge [expr {$my1 <= $core_y1 + 0.0005 && $core_y1 - $my1 <= $flush && $my0 >= $core_y0}] sram_north \
    [format "%s top %.3f, core top %.3f" $name $my1 $core_y1]
}
lassign [flow::inst_box [lindex $row 0]] first_x0
lassign [flow::inst_box [lindex $row end]] - - last_x1
flow::judge [expr {abs($first_x0 - $core_x0) <= $flush && abs($core_x1 - $last_x1) <= $flush}] sram_ends \
  [format "row from %.3f to %.3f, core from %.3f to %.3f" $first_x0 $last_x1 $core_x0 $core_x1]

for {set index 0} {$index < [llength $row]} {incr index} {
  set macro [lindex $row $index]
  lassign [flow::inst_box $macro] mx0 - mx1
  set west [expr {$index == 0 ? $core_x0 : [lindex [flow::inst_box [lindex $row [expr {$index - 1}]]] 2]}]
  set east [expr {$index == [llength $row] - 1 ? $core_x1 : [lindex [flow::inst_box [lindex $row [expr {$index + 1}]]] 0]}]
  if {[$macro getOrient] eq "MY"} {
    set facing [expr {$east - $mx1}]
  } else {
    set facing [expr {$mx0 - $west}]
  }
  flow::judge [expr {$facing >= $::env(SRAM_CHANNEL_MIN)}] sram_pins \
    [format "%s %s faces a channel of %.2f um" [$macro getName] [$macro getOrient] $facing]
}

# Channels
# Each logic channel is faced by the SRAMs whose pins it serves: the history banks of
# lanes 2k and 2k+1 across one channel, a last unpaired lane alone, and the two
# coefficient banks across the gain engine's channel at the east end.
set facing [dict create]
foreach macro $row {
  lassign [flow::inst_box $macro] mx0 - mx1
  set edge [expr {[$macro getOrient] eq "MY" ? $mx1 : $mx0}]
  foreach channel [flow::sram_channels] {
    lassign $channel west east
    if {abs($edge - $west) <= $flush || abs($edge - $east) <= $flush} {
      dict lappend facing $channel [$macro getName]
    }
  }
}
set lanes [lmap macro [flow::find_insts {g_lane*.u_bank.u_sram.u_macro}] {$macro getName}]
set wanted {}
for {set lane 0} {$lane < [llength $lanes]} {incr lane 2} {
  lappend wanted [lrange $lanes $lane [expr {$lane + 1}]]
}
lappend wanted {u_gain_engine.u_coef_even.u_macro u_gain_engine.u_coef_odd.u_macro}
set served [lmap channel [flow::sram_channels] {
  expr {[dict exists $facing $channel] ? [dict get $facing $channel] : {}}
}]
flow::judge [expr {$served eq $wanted}] sram_channels \
  "[llength $served] channels, served: [join [lmap group $served {join $group { and }}] {; }]"

# Clock entry
# The clock pins stand below the channel that holds the middle of the core (or the
# nearest one), so that the trunk rises into that channel's mouth and never under an SRAM.
lassign [flow::trunk_channel] trunk_west trunk_east
set outside {}
foreach name {clk_core ring_clk scan_clk} {
  set bterm [$block findBTerm $name]
  set pins [expr {$bterm eq "NULL" ? {} : [$bterm getBPins]}]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend outside "$name (unplaced)"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set px [flow::to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$px < $trunk_west || $px > $trunk_east} {
    lappend outside [format "%s at %.2f" $name $px]
  }
}
flow::judge [expr {[llength $outside] == 0}] clock_entry \
  [format "trunk channel %.2f to %.2f um %s" $trunk_west $trunk_east $outside]

# Keep-outs
# No row and no standard cell reaches into the halo around an SRAM.
set halo_x $::env(SRAM_HALO)
set halo_y $::env(SRAM_HALO)
set keepouts [lmap macro $row {flow::grow [flow::inst_box $macro] $halo_x $halo_y}]
set intruding_rows 0
foreach site_row [$block getRows] {
  set box [$site_row getBBox]
  set box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {flow::to_um $value}]
  foreach keepout $keepouts {
    if {[flow::overlap $box $keepout]} {
      incr intruding_rows
    }
  }
}
set intruding_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [flow::inst_box $inst]
  foreach keepout $keepouts {
    if {[flow::overlap $box $keepout]} {
      lappend intruding_cells [$inst getName]
    }
  }
}
flow::judge [expr {$intruding_rows == 0}] halo_rows [format "%d rows within %.2f x %.2f um of an SRAM" $intruding_rows $halo_x $halo_y]
flow::judge [expr {[llength $intruding_cells] == 0}] halo_cells \
  "[llength $intruding_cells] cells within the halo [lrange $intruding_cells 0 4]"

# Pins
# Sample input on the west edge and sample output on the east edge, both below the SRAM
# row; every other signal pin on the south edge.
set row_bottom $core_y1
foreach macro $row {
  set row_bottom [expr {min($row_bottom, [lindex [flow::inst_box $macro] 1])}]
}
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name (unplaced)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set px0 [flow::to_um [$box xMin]]
  set py0 [flow::to_um [$box yMin]]
  set px1 [flow::to_um [$box xMax]]
  set py1 [flow::to_um [$box yMax]]
  if {[string match s_axis_* $name]} {
    set ok [expr {abs($px0 - $die_x0) < 0.001 && $py1 <= $row_bottom}]
  } elseif {[string match m_axis_* $name]} {
    set ok [expr {abs($px1 - $die_x1) < 0.001 && $py1 <= $row_bottom}]
  } else {
    set ok [expr {abs($py0 - $die_y0) < 0.001}]
  }
  if {!$ok} {
    lappend misplaced [format "%s at (%.2f, %.2f)" $name $px0 $py0]
  }
}
flow::judge [expr {[llength $misplaced] == 0}] pin_edges \
  "[expr {$pin_count - [llength $misplaced]}] of $pin_count pins on their edges [lrange $misplaced 0 4]"

# Routing layers
# Signal routing runs from M1 to MAX_ROUTING_LAYER, and the supply straps end there too.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
flow::judge [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] routing_top "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
flow::judge [expr {[[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] >= 1}] routing_bottom \
  "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER)"
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] strap on [$layer getName]"
      }
    }
  }
}
flow::judge [expr {[llength $high] == 0}] layers_used "[llength $high] pins or straps above M7 [lrange [lsort -unique $high] 0 4]"
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins "[$bterm getName]:[[$box getTechLayer] getName]"
      }
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
flow::judge [expr {$supply_pins eq {VDD:M7 VSS:M7}}] supply_pins "supply pins [join $supply_pins {, }]"

# Scan chains
# Each chain runs from scan_in[i] through buffers, inverters and scan flops (SI in, QN
# out) to scan_out[i]. Every flop is a scan flop on exactly one chain, chain 7 holds the
# flops in the fan-out of ring_clk and chains 0 to 6 the others.
proc chain_successors {net chain {depth 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      lappend found out
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* $master]} {
      lappend found $inst
    } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master] && $depth < 32} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[chain_successors $output $chain [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set flops {}
set unscanned {}
set self_looped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend flops $inst
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
      lappend self_looped [$inst getName]
    }
  } elseif {[string match DFF* $master]} {
    lappend unscanned [$inst getName]
  }
}
flow::judge [expr {[llength $unscanned] == 0}] scan_flops \
  "[llength $flops] scan flops, [llength $unscanned] other flops [join [lrange $unscanned 0 4] {, }]"
flow::judge [expr {[llength $self_looped] == 0}] scan_si_open \
  "[llength $self_looped] scan flops with SI on their own QN [join [lrange $self_looped 0 4] {, }]"

set broken {}
set lengths {}
set chain_of [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  if {$net eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    lappend broken "chain $chain has no ports"
    lappend lengths 0
    continue
  }
  set length 0
  while {1} {
    set found [chain_successors $net $chain]
    if {[llength $found] != 1} {
      lappend broken [format "chain %d %s at %s after %d flops" $chain \
        [expr {[llength $found] ? "forks" : "ends"}] [$net getName] $length]
      break
    }
    set inst [lindex $found 0]
    if {$inst eq "out"} {
      break
    }
    set name [$inst getName]
    if {[dict exists $chain_of $name] && $chain in [dict get $chain_of $name]} {
      lappend broken "chain $chain loops at $name"
      break
    }
    dict lappend chain_of $name $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
}
flow::judge [expr {[llength $broken] == 0}] scan_chains \
  "[join $lengths { + }] flops from scan_in to scan_out [join [lrange $broken 0 3] {, }]"

set off_chain {}
set on_several {}
foreach inst $flops {
  set name [$inst getName]
  if {![dict exists $chain_of $name]} {
    lappend off_chain $name
  } elseif {[llength [dict get $chain_of $name]] > 1} {
    lappend on_several "$name ([join [dict get $chain_of $name] {, }])"
  }
}
flow::judge [expr {[llength $off_chain] == 0 && [llength $on_several] == 0}] scan_coverage \
  "[llength $off_chain] scan flops on no chain [join [lrange $off_chain 0 4] {, }]; [llength $on_several] on several [join [lrange $on_several 0 4] {, }]"

# Flops clocked from ring_clk, through buffers, the bypass mux and clock gates
set ring_flops [dict create]
set visited [dict create]
set pending [list [[$block findBTerm ring_clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      if {$pin eq "CLK"} {
        dict set ring_flops [$inst getName] 1
      }
    } elseif {[string match ICG* $master]} {
      if {$pin eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    } elseif {![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
set misplaced {}
foreach inst $flops {
  set name [$inst getName]
  set ring [dict exists $ring_flops $name]
  if {[dict exists $chain_of $name] && ($ring != ([dict get $chain_of $name] eq "7"))} {
    lappend misplaced "$name ([expr {$ring ? "ring_clk" : "core"}], chain [join [dict get $chain_of $name] {, }])"
  }
}
set ring_count [dict size $ring_flops]
flow::judge [expr {[llength $misplaced] == 0 && $ring_count > 0 && $ring_count == [lindex $lengths 7]}] scan_ring_chain \
  "$ring_count ring_clk flops, chain 7 of [lindex $lengths 7], [llength $misplaced] on the wrong chain [join [lrange $misplaced 0 4] {, }]"

flow::finish_checks "Floorplan check"
