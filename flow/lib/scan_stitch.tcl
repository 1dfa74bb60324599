# Scan chain stitching by placement (ASAP7 SDFH flops, OpenROAD)

namespace eval flow {}

# Clock root that a flop's clock pin hangs on, traced back through clock gates and
# buffers to the bypass mux that drives its branch.
proc flow::clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] of [$inst getName] has no driver"
    }
    set cell [$driver getInst]
    set name [$cell getName]
    if {[string match u_clocking.u_mux_* $name]} {
      return [lindex [split $name .] 1]
    }
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "clock of [$inst getName] passes $name ($master)"
    }
  }
  error "clock of [$inst getName] is deeper than 16 cells"
}

# Order flops in bands of band_um, west to east in even bands and east to west in odd ones
proc flow::serpentine {flops band_um} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int([flow::to_um $y] / $band_um)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $item 2}]
}

# Split a list into count parts of nearly equal length
proc flow::split_even {items count} {
  set parts {}
  set total [llength $items]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    lappend parts [lrange $items $first $last]
  }
  return $parts
}

proc flow::port_buffer {block master name location} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch every scan flop into chains scan_in[i] -> scan_out[i]. The ring clock's flops
# form the last chain alone, because its crossings to the core clocks are not hold-timed
# in the functional mode that the flow repairs. The other flops are split into vertical
# stripes, one a chain, each ordered as a serpentine. SDFH has only QN, so each flop
# inverts and scan_out gives the pattern inverted once per flop.
proc flow::stitch_scan_chains {chains buffer_master} {
  set block [flow::block]
  set master [flow::find_master $buffer_master]

  set ring_flops {}
  set core_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[flow::clock_root $inst] eq "u_mux_ring"} {
      lappend ring_flops $inst
    } else {
      lappend core_flops $inst
    }
  }

  # Vertical stripes of equal flop count, west to east
  set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $core_flops]
  set groups {}
  foreach stripe [flow::split_even $by_x [expr {$chains - 1}]] {
    lappend groups [flow::serpentine $stripe 4.0]
  }
  lappend groups [flow::serpentine $ring_flops 4.0]

  set chain 0
  foreach flops $groups {
    # No chain may end on a synchronizer's first stage
    set last [lindex $flops end]
    if {[string match *.u_sync_*.stage* [$last getName]]} {
      set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
    }

    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "scan ports of chain $chain not found"
    }

    # scan_in buffer
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_port connect $in_net
    }
    set first [lindex $flops 0]
    set in_buffer [flow::port_buffer $block $master scan_in_buffer_$chain [$first getLocation]]
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $previous

    foreach inst $flops {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # scan_out buffer, in place of the tie that held the port low
    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      odb::dbInst_destroy $tie
    }
    set out_buffer [flow::port_buffer $block $master scan_out_buffer_$chain [[lindex $flops end] getLocation]]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net

    puts "scan chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    incr chain
  }
}
