# Helpers for ECOs on the routed database (OpenROAD, on top of ORFS)

namespace eval eco {}

# Liberty of the session's corner, the database, wire figures and the dont-use list
proc eco::load {odb} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
}

# One mode's constraints. Port budgets count from this corner's mean clock arrival, as
# sign-off takes them.
proc eco::read_constraints {mode} {
  set ::clock_tree_built 1
  switch $mode {
    func { read_sdc $::env(FLOW_SDC) }
    shift { read_sdc [file dirname $::env(FLOW_SDC)]/kamet_ddc_shift.sdc }
    default { error "mode '$mode' is not func or shift" }
  }
}

# Nets that carry a wire, and nets that need one: signal and clock nets with two terms
# or more
proc eco::routable {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
                && [$net getITermCount] + [$net getBTermCount] > 1}]
}

proc eco::unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[eco::routable $net] && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Extracted parasitics from the platform's rules, written as SPEF. OpenRCX rewrites every
# wire of the database that it extracts and drops the router's patches (1.9 million wire
# entries became 346,000, and sign-off found 17,000 minimum-area violations on M2), so a
# session that extracts must never write its database.
proc eco::extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# The placement estimate comes first, because the resizer estimates the nets that it
# changes the same way. A net that an earlier pass changed has no wire yet and is timed
# with its pin loads alone.
proc eco::read_parasitics {spef} {
  estimate_parasitics -placement
  read_spef $spef
  set unrouted [llength [eco::unrouted_nets]]
  if {$unrouted > 0} {
    puts "$unrouted nets without a wire are timed without one"
  }
}

# Worst and total slack of every clock's endpoints, and slew and capacitance violations.
# The fanout count is left out: OpenSTA crashes on it here.
proc eco::report_timing {title corner delays} {
  puts "\n== $title"
  foreach delay $delays {
    flow::report_clock_slack $corner $delay
    report_worst_slack -$delay -digits 1
    report_tns -$delay -digits 1
  }
  puts "max slew violations [sta::max_slew_violation_count], max capacitance violations\
    [sta::max_capacitance_violation_count]"
}

# The pins of every routable net, with the master, origin and orientation of each pin's
# cell. A net whose entry changes needs new wiring.
proc eco::net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![eco::routable $net]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                       {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc eco::masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalizes only the cells that are new or resized: every other placed cell is locked for
# the detailed placer and unlocked after it
proc eco::legalize {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Cells added, resized and removed since the snapshot of masters, one line each
proc eco::cell_changes {masters} {
  set changes {}
  set now [eco::masters]
  dict for {name master} $now {
    if {![dict exists $masters $name]} {
      lappend changes [list added $name $master]
    } elseif {[dict get $masters $name] ne $master} {
      lappend changes [list resized $name "[dict get $masters $name] -> $master"]
    }
  }
  dict for {name master} $masters {
    if {![dict exists $now $name]} {
      lappend changes [list removed $name $master]
    }
  }
  return $changes
}

# Nets that are new or whose pins changed or moved since the snapshot of pins
proc eco::net_changes {pins} {
  set changed {}
  dict for {name terms} [eco::net_pins] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $terms} {
      lappend changed $name
    }
  }
  return $changed
}

# Entry count and length of the wire of every routed net, to tell which wires the router
# changed
proc eco::wire_prints {} {
  set prints [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[eco::routable $net] && $wire ne "NULL"} {
      dict set prints [$net getName] [list [$wire count] [$wire length]]
    }
  }
  return $prints
}

# Nets of a snapshot of wire_prints whose wire differs now
proc eco::moved_wires {prints} {
  set now [eco::wire_prints]
  set moved {}
  dict for {name print} $prints {
    if {![dict exists $now $name] || [dict get $now $name] ne $print} {
      lappend moved $name
    }
  }
  return $moved
}
