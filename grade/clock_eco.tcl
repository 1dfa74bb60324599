# kamet_ddc 1.2 GHz grade: clock-net ECO on the routed database (CLOCK_ECO_INPUT, a path, to
# CLOCK_ECO_OUTPUT.odb in this variant's results), in a session of the slow corner
#
# The grade's first sign-off run met every timing target but two of the clock tree's, both
# left by the released tree settings at the grade's placement:
# - Clock slew. One buffer beside the quarter gate (gate_far_0, BUFx16f) drove eight enable
#   gates spread up to 124 um off; the three farthest saw 118 to 129 ps at every corner.
# - clk_s skew, 87.2 ps at SS. The domain's 2,399 clock pins lay between 255 and 300 ps,
#   but for two: one register hung on a tree net two levels above the leaves (239.5 ps), and
#   one on a far-pin buffer behind a leaf 43 um away (326.7 ps).
# The rules below find such pins from the extracted database, not by name, and mend them
# with clock nets and buffers only. The enables, and so the logic, are unchanged. The
# stage then routes the changed nets and runs the released timing ECO.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_LIB)/flow.tcl
source $::env(FLOW_LIB)/eco.tcl

# Clock-path slew (ps) above which a pin is moved: the constraints' 100 ps limit, less 10%
# for the difference between the flow's extraction and sign-off's
set slew_target 90.0
# Skew (ps) of a domain above which its outlying pins are moved: the 80 ps limit, less 10
set skew_target 70.0
# A pin is outlying where a gap of more than this (ps) parts it, and at most 1% of the
# domain with it, from the rest of the domain's pins
set outlier_gap 10.0
# A pin moves to a net of its own tree within this distance (um) of its place
set move_reach 30.0

set pass [expr {[env_var_exists_and_non_empty CLOCK_ECO_PASS] ? $::env(CLOCK_ECO_PASS) : "edit"}]
set spef $::env(OBJECTS_DIR)/$::env(CLOCK_ECO_OUTPUT).input.spef

if {$pass eq "extract"} {
  # Extraction in a session that writes no database (see eco::extract)
  eco::load $::env(CLOCK_ECO_INPUT)
  eco::extract $spef
  exit
}
if {$pass ne "edit"} {
  error "CLOCK_ECO_PASS is '$pass', not edit or extract"
}
set ::env(CLOCK_ECO_PASS) extract
exec {*}$::env(OPENROAD_CMD) -no_splash [info script] >@ stdout 2>@ stderr
unset ::env(CLOCK_ECO_PASS)

eco::load $::env(CLOCK_ECO_INPUT)
set block [ord::get_db_block]
remove_fillers
eco::read_parasitics $spef
eco::read_constraints func
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}
set pins [eco::net_pins]
set masters [eco::masters]
global_route -start_incremental

# The buffer that drives a net, or "" where its driver is none or another cell
proc buffer_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [$driver getInst]
}

proc place_of {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Clock-path slew (ps, the Liberty's unit), worst of rise and fall, at every pin that a
# clock reaches, as the clock-tree check takes it
proc clock_slews {} {
  set slews [dict create]
  foreach pin [get_pins -of_objects [get_cells *]] {
    if {[llength [get_property $pin clocks]] && [get_property $pin direction] eq "input"} {
      dict set slews [get_full_name $pin] [get_property $pin slew_max]
    }
  }
  return $slews
}

# Timing is read before any edit: OpenSTA's search does not follow the edits below.
set slews [clock_slews]
if {![dict size $slews] || [tcl::mathfunc::max {*}[dict values $slews]] > 1e4} {
  error "no clock pin slews, or slews not in ps"
}
set latency [dict create]
set domains [dict create]
dict for {clock clock_pins} [::clock_arrival::latencies {}] {
  dict for {pin corners} $clock_pins {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    set iterm [sta::sta_to_db_pin $pin]
    dict set latency $iterm $time
    dict lappend domains $clock [list $time $iterm]
  }
}

# Rule 1: clock slew
# The over-target pins of a net driven by a buffer move to a copy of that buffer, placed
# beside it on the same input net. Each copy then drives a share of the wire that was too
# long for one, with no stage added.
set copies 0
set slew_moves {}
dict for {name slew} $slews {
  if {$slew <= $slew_target} {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  if {[buffer_driver $net] eq ""} {
    puts [format "clock slew %.1f ps at %s: its net %s has no buffer driver, left as it is" $slew $name \
      [$net getName]]
    continue
  }
  dict lappend slew_moves [$net getName] [list $iterm $slew]
}
dict for {net_name entries} $slew_moves {
  set inst [buffer_driver [$block findNet $net_name]]
  set input [[$inst findITerm A] getNet]
  lassign [$inst getLocation] x y
  set loads [lmap entry $entries {lindex $entry 0}]
  set copy [flow::add_clock_buffer [$inst getMaster] clock_eco_copy_$copies $input $loads $x $y]
  incr copies
  foreach entry $entries {
    lassign $entry iterm slew
    puts [format "clock slew %.1f ps at %s/%s on %s: moved to %s, a copy of %s beside it" $slew \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $net_name [$copy getName] [$inst getName]]
  }
}

# Rule 2: skew
# In a domain over the skew target, each outlying register moves to the nearest net of its
# own tree (the nets below the same gate through buffers) that drives registers whose mean
# latency lies inside the domain's other pins. A buffer left without loads is removed.
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set buffer [buffer_driver $net]
    if {$buffer eq ""} {
      return $net
    }
    set net [[$buffer findITerm A] getNet]
  }
  error "clock tree deeper than 64 buffers at [$net getName]"
}

# The same walk as tree_nets in the released clock tree script (flow/kamet_ddc/clock.tcl),
# which cannot be sourced here, since it edits the tree, and stays as released.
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

set skew_moves 0
dict for {clock entries} $domains {
  set entries [lsort -real -index 0 $entries]
  set count [llength $entries]
  set skew [expr {[lindex $entries end 0] - [lindex $entries 0 0]}]
  if {$skew <= $skew_target} {
    puts [format "skew of %s: %.1f ps over %d pins, within %.0f" $clock $skew $count $skew_target]
    continue
  }
  set limit [expr {max(1, $count / 100)}]
  set low 0
  for {set index 0} {$index < $limit} {incr index} {
    if {[lindex $entries [expr {$index + 1}] 0] - [lindex $entries $index 0] > $outlier_gap} {
      set low [expr {$index + 1}]
    }
  }
  set high $count
  for {set index [expr {$count - 1}]} {$index >= $count - $limit} {incr index -1} {
    if {[lindex $entries $index 0] - [lindex $entries [expr {$index - 1}] 0] > $outlier_gap} {
      set high $index
    }
  }
  set inside_low [lindex $entries $low 0]
  set inside_high [lindex $entries [expr {$high - 1}] 0]
  puts [format "skew of %s: %.1f ps over %d pins, %d outlying, the rest from %.1f to %.1f ps" $clock $skew \
    $count [expr {$low + $count - $high}] $inside_low $inside_high]
  foreach entry [concat [lrange $entries 0 [expr {$low - 1}]] [lrange $entries $high end]] {
    lassign $entry time iterm
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$inst isBlock]} {
      puts [format "  %s at %.1f ps: an SRAM pin, left as it is" $name $time]
      continue
    }
    set net [$iterm getNet]
    set place [place_of $iterm]
    set best {}
    foreach candidate [tree_nets [tree_root $net]] {
      set driver [$candidate getFirstOutput]
      if {$candidate eq $net || $driver eq "NULL"} {
        continue
      }
      set times {}
      foreach load [$candidate getITerms] {
        if {[dict exists $latency $load]} {
          lappend times [dict get $latency $load]
        }
      }
      if {![llength $times]} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set reach [distance $place [place_of $driver]]
      if {$mean > $inside_low && $mean < $inside_high && $reach <= [flow::to_dbu $move_reach]
          && (![llength $best] || $reach < [lindex $best 0])} {
        set best [list $reach $candidate $mean]
      }
    }
    if {![llength $best]} {
      puts [format "  %s at %.1f ps: no net of its tree within %.0f um, left as it is" $name $time \
        $move_reach]
      continue
    }
    lassign $best reach candidate mean
    $iterm disconnect
    $iterm connect $candidate
    incr skew_moves
    puts [format "  %s at %.1f ps: moved from %s to %s (%.1f um off, its registers at %.1f ps)" $name $time \
      [$net getName] [$candidate getName] [flow::to_um $reach] $mean]
    # A buffer whose net has lost its last load goes
    while {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
      set buffer [buffer_driver $net]
      if {$buffer eq ""} {
        break
      }
      set input [[$buffer findITerm A] getNet]
      puts "  removed [$buffer getName] ([[$buffer getMaster] getName]) and its net [$net getName]"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $input
    }
  }
}

puts "Clock ECO: $copies buffer copies for slew, $skew_moves registers moved for skew"
eco::legalize $masters
set cells [eco::cell_changes $masters]
set nets [eco::net_changes $pins]
foreach name $nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(CLOCK_ECO_OUTPUT)_congestion.rpt
puts "Cells changed: [llength $cells]"
foreach change $cells {
  puts "  [join $change]"
}
puts "Nets changed: [llength $nets]"
foreach name $nets {
  puts "  $name"
}
write_db $::env(RESULTS_DIR)/$::env(CLOCK_ECO_OUTPUT).odb
