# Functional patch of the released routed database (ECO_START) from the cones that
# eco/cones.py wrote (ECO_CONES), to ECO_OUTPUT.odb in the ECO's results

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_LIB)/flow.tcl
source $::env(FLOW_LIB)/eco.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(ECO_CONES)

eco::load $::env(ECO_START)
set block [ord::get_db_block]
remove_fillers
set pins [eco::net_pins]
set masters [eco::masters]
global_route -start_incremental

# The database escapes the brackets of bus names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "instance $name not found"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A boundary net and every net that buffers repeat from it, each with its driver's place.
# A cone reads the copy nearest to it, as a released gate would.
proc buffered_copies {net} {
  set copies {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "net [$net getName] has no driver"
    }
    lappend copies [list $net [center [$driver getInst]]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [pin_net $inst Y]
      }
    }
  }
  return $copies
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Cells and registers of the patch
set eco_index 0
proc eco_name {kind} {
  incr ::eco_index
  return "eco_${kind}_$::eco_index"
}

# Boundary nets of the released design
set boundary_copies [dict create]
foreach entry $cone_boundaries {
  lassign $entry net kind driver pin
  if {$kind eq "register"} {
    set source [pin_net [find_inst $driver] $pin]
  } else {
    set bterm [$block findBTerm $driver]
    if {$bterm eq "NULL"} {
      error "port $driver not found"
    }
    set source [$bterm getNet]
  }
  if {$source eq "NULL"} {
    error "boundary net $net ($driver $pin) is not connected"
  }
  dict set boundary_copies $net [buffered_copies $source]
}

# Placement anchors: fixed cells by place, and the patch's cells and registers as nodes
# joined by the patched netlist's nets
set nodes [dict create]
set net_members [dict create]
set fixed [dict create]
foreach entry $cone_registers {
  lassign $entry kind name master sibling connections
  set anchor [center [find_inst $sibling]]
  if {$kind eq "changed"} {
    dict set fixed $name $anchor
  } else {
    dict set nodes $name [list $anchor $anchor]
  }
  dict for {pin net} $connections {
    if {$pin ni {CLK}} {
      dict lappend net_members $net $name
    }
  }
}
foreach entry $cone_cells {
  lassign $entry name master connections
  dict set nodes $name [list {} {}]
  dict for {pin net} $connections {
    dict lappend net_members $net $name
  }
}
foreach entry $cone_boundaries {
  lassign $entry net kind driver pin
  if {$kind eq "register"} {
    dict set fixed $driver [center [find_inst $driver]]
    dict lappend net_members $net $driver
  }
}

# Each node moves to the mean place of its neighbours, twenty times over. A new register
# also keeps its sibling as a neighbour, so that it lands beside it.
set neighbours [dict create]
dict for {net members} $net_members {
  foreach member $members {
    foreach other $members {
      if {$other ne $member && [dict exists $nodes $member]} {
        dict lappend neighbours $member $other
      }
    }
  }
}
set places [dict create]
dict for {name place} $fixed {
  dict set places $name $place
}
dict for {name node} $nodes {
  lassign $node anchor
  dict set places $name [expr {$anchor eq {} ? [lindex [dict values $fixed] 0] : $anchor}]
}
for {set round 0} {$round < 20} {incr round} {
  dict for {name node} $nodes {
    lassign $node anchor
    set points [lmap other [dict get $neighbours $name] {dict get $places $other}]
    if {$anchor ne {}} {
      lappend points $anchor $anchor
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

proc place_new {inst place} {
  set box [[$inst getMaster] getWidth]
  $inst setLocation [expr {[lindex $place 0] - $box / 2}] [expr {[lindex $place 1] - 135}]
  $inst setPlacementStatus PLACED
}

# The net that a pin of a patch cell at place reads: a new net of the patch, or the
# nearest copy of a boundary net
set new_nets [dict create]
proc patch_net {net place} {
  global new_nets boundary_copies block
  if {[dict exists $boundary_copies $net]} {
    set best ""
    foreach copy [dict get $boundary_copies $net] {
      lassign $copy candidate driver_place
      set length [distance $driver_place $place]
      if {$best eq "" || $length < $best_length} {
        set best $candidate
        set best_length $length
      }
    }
    return $best
  }
  if {![dict exists $new_nets $net]} {
    dict set new_nets $net [odb::dbNet_create $block [eco_name net]]
  }
  return [dict get $new_nets $net]
}

# New registers: the scan twin of the synthesized flop, on its sibling's clock net and
# scan enable, and stitched into the chain just ahead of the sibling
set old_data_nets {}
foreach entry $cone_registers {
  lassign $entry kind name master sibling connections
  if {$kind eq "changed"} {
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
    error "new register $name is a $master, which has no scan twin"
  }
  set flop [odb::dbInst_create $block [flow::find_master SDF${edge}x${drive}_ASAP7_75t_$flavour] [db_name $name]]
  set place [dict get $places $name]
  place_new $flop $place
  set twin [find_inst $sibling]
  [$flop findITerm CLK] connect [pin_net $twin CLK]
  [$flop findITerm SE] connect [pin_net $twin SE]
  set chain_net [pin_net $twin SI]
  [$twin findITerm SI] disconnect
  [$flop findITerm SI] connect $chain_net
  dict for {pin net} $connections {
    if {$pin ni {CLK}} {
      [$flop findITerm $pin] connect [patch_net $net $place]
    }
  }
  [$twin findITerm SI] connect [pin_net $flop QN]
  puts "added $name ([[$flop getMaster] getName]) beside $sibling"
}

# Changed registers take their data from the new cone; the old cone is swept below
foreach entry $cone_registers {
  lassign $entry kind name master sibling connections
  if {$kind ne "changed"} {
    continue
  }
  set flop [find_inst $name]
  dict for {pin net} $connections {
    if {$pin in {CLK QN}} {
      continue
    }
    set iterm [$flop findITerm $pin]
    lappend old_data_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $net [center $flop]]
  }
  puts "changed $name"
}

# Cone cells
foreach entry $cone_cells {
  lassign $entry name master connections
  set cell [odb::dbInst_create $block [flow::find_master $master] [eco_name cell]]
  set place [dict get $places $name]
  place_new $cell $place
  dict for {pin net} $connections {
    [$cell findITerm $pin] connect [patch_net $net $place]
  }
}
puts "[llength $cone_cells] cone cells added"

# Sweep of the old cones: a cell whose outputs nothing reads is removed, back from the old
# data nets of the changed registers
set removed {}
set queue $old_data_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[$net getITermCount] + [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getITermCount] > 1 || [$net getBTermCount] > 0} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  set read 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
        && [[$iterm getNet] getITermCount] > 1} {
      set read 1
    }
  }
  if {$read} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed "[$inst getName] $master"
  odb::dbInst_destroy $inst
  foreach input $inputs {
    lappend queue $input
  }
  lappend queue $net
}
puts "[llength $removed] cells of the old cones removed"
foreach line $removed {
  puts "  removed $line"
}

# Legal places for the new cells alone, then new guides for every net whose pins changed
eco::legalize $masters
set nets [eco::net_changes $pins]
foreach name $nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_congestion.rpt

set cells [eco::cell_changes $masters]
puts "\nCells changed by the patch: [llength $cells]"
foreach change $cells {
  puts "  [join $change]"
}
puts "Nets changed by the patch: [llength $nets]"
foreach name $nets {
  puts "  $name"
}

# Timing of the patch with placement estimates for its nets
estimate_parasitics -placement
eco::read_constraints func
foreach name [dict keys $new_nets] {
  set net [dict get $new_nets $name]
  puts "[$net getName]: [$net getITermCount] pins"
}
report_checks -through [get_pins -of_objects [get_cells eco_*]] -path_delay max -digits 1 -format end
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
