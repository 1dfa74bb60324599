# Port timing of the Liberty models against the routed block's flat timing, one corner (sta)
#
# SIDE=flat times the routed netlist with that corner's SPEF and the func SDC, under the
# same port conditions as the models, and writes FLAT. SIDE=model reads the two Liberty
# models back (the late one as max library, the early one as min library), times them the
# same way, compares and writes TABLE.

set side $::env(SIDE)
set corner $::env(CORNER)
set load $::env(OUTPUT_LOAD)
set flat_file $::env(FLAT)

# Each port with the clock that the chip sees it against
proc compared_ports {} {
  set ports {}
  foreach {pattern clock} {s_axis_* clk_core m_axis_* clk_core div_sync clk_core ring_in_* ring_clk ring_out_* ring_clk} {
    foreach port [get_ports $pattern] {
      lappend ports [get_full_name $port] $clock
    }
  }
  return $ports
}

# Setup and hold at an input, latest and earliest clock-to-output at an output (ps),
# counted from the clock's edge at its port, the worst over every register behind the
# port. The margins are those write_timing_model gives an arc.
proc measure {port} {
  set found {}
  set object [get_ports $port]
  foreach rf {rise fall} {
    if {[get_property $object direction] eq "input"} {
      foreach {kind path_delay} {setup max hold min} {
        set worst ""
        foreach end [find_timing_paths -${rf}_from $object -path_delay $path_delay \
                       -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
          if {![$end is_check]} {
            continue
          }
          # The path's own arrival counts from its launching edge. The path end's data
          # arrival adds the offset of that edge, which need not be the one at time 0.
          set data [[$end path] arrival]
          set clock [$end target_clk_delay]
          set value [expr {($kind eq "setup" ? $data - $clock : $clock - $data) + [$end margin]}]
          if {$worst eq "" || $value > $worst} {
            set worst $value
          }
        }
        if {$worst ne ""} {
          dict set found $kind $rf [expr {$worst * 1e12}]
        }
      }
    } else {
      foreach {kind path_delay} {late max early min} {
        foreach end [find_timing_paths -${rf}_to $object -path_delay $path_delay -endpoint_path_count 1] {
          dict set found $kind $rf [expr {[[$end path] arrival] * 1e12}]
        }
      }
    }
  }
  return $found
}

proc constrain_ports {} {
  foreach {port clock} [compared_ports] {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
}

if {$side eq "flat"} {
  source [file dirname [info script]]/views_corner.tcl

  # The models carry no derates, so neither does the flat timing they are held to. The
  # outputs keep the SDC's load (OUTPUT_LOAD), which the parasitics were reduced with.
  unset_timing_derate
  constrain_ports
  set channel [open $flat_file w]
  foreach {port clock} [compared_ports] {
    puts $channel [list $port $clock [measure $port]]
  }
  close $channel
  puts "views flat $corner: [expr {[llength [compared_ports]] / 2}] ports written to $flat_file"
  exit 0
}

# Model side
set model $::env(MODEL)
set early_model [file rootname $model]_early.lib
set netlist $::env(NETLIST)
set table $::env(TABLE)
set tolerance $::env(TOLERANCE)
set input_transition $::env(INPUT_TRANSITION)
foreach path [list $model $early_model $netlist $flat_file] {
  if {![file readable $path]} {
    puts "views model $corner: cannot read $path"
    exit 1
  }
}
read_liberty -max $model
read_liberty -min $early_model
if {[llength [get_lib_cells */kamet_ddc]] != 2} {
  puts "views model $corner: expected cell kamet_ddc in both $model and $early_model"
  exit 1
}

# A top with one instance of the model, its ports those of the hand-off netlist
set channel [open $netlist]
set text [read $channel]
close $channel
regexp {module kamet_ddc \((.*?)\);(.*?)\n\s*wire } $text -> port_list declarations
set names [lmap name [split $port_list ,] {string trim $name}]
set top [file dirname $table]/views_top_$corner.v
set channel [open $top w]
puts $channel "module views_top ([join $names {, }]);"
puts $channel [string trim [join [regexp -all -inline -line {^\s*(?:input|output).*;} $declarations] \n]]
puts $channel "  kamet_ddc u_block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top
link_design views_top

create_clock -name clk_core -period $::env(CORE_PERIOD) [get_ports clk_core]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
# With ideal clocks OpenSTA takes the model's clock tree delay out of its arcs, as a chip
# does before its clock tree is built. The chip's sign-off propagates them.
set_propagated_clock [all_clocks]
set_input_transition $input_transition [all_inputs]
set_load $load [all_outputs]
constrain_ports

# Compare
set channel [open $flat_file]
set flat_lines [split [string trim [read $channel]] \n]
close $channel
set rows {}
set over {}
set worst 0.0
foreach line $flat_lines {
  lassign $line port clock flat
  set measured [measure $port]
  if {[dict exists $flat setup]} {
    set kinds {setup hold}
  } else {
    set kinds {late early}
  }
  set row [list [expr {$kinds eq "setup hold" ? "in" : "out"}] $port $clock]
  foreach kind $kinds {
    set model_worst ""
    set flat_worst ""
    set difference ""
    foreach rf {rise fall} {
      if {![dict exists $flat $kind $rf]} {
        continue
      }
      set flat_value [dict get $flat $kind $rf]
      if {![dict exists $measured $kind $rf]} {
        lappend over "$port: no $kind $rf arc in the models"
        continue
      }
      set model_value [dict get $measured $kind $rf]
      set pick [expr {$kind eq "early" ? "min" : "max"}]
      set model_worst [expr {$model_worst eq "" ? $model_value : [tcl::mathfunc::$pick $model_worst $model_value]}]
      set flat_worst [expr {$flat_worst eq "" ? $flat_value : [tcl::mathfunc::$pick $flat_worst $flat_value]}]
      set gap [expr {$model_value - $flat_value}]
      if {$difference eq "" || abs($gap) > abs($difference)} {
        set difference $gap
      }
      if {abs($gap) > $tolerance} {
        lappend over [format "%s %s %s: model %.2f, flat %.2f ps" $port $kind $rf $model_value $flat_value]
      }
      set worst [expr {max($worst, abs($gap))}]
    }
    if {$flat_worst eq ""} {
      lappend over "$port: no $kind timing in the flat block"
      lappend row - - -
    } elseif {$model_worst eq ""} {
      lappend row - [format %.2f $flat_worst] -
    } else {
      lappend row [format %.2f $model_worst] [format %.2f $flat_worst] [format %+.2f $difference]
    }
  }
  lappend rows $row
}

# Table
set channel [open $table w]
puts $channel "Port timing at $corner, mode func: Liberty models against the flat routed block (ps)"
puts $channel "Inputs at $input_transition ps transition with no driving cell, outputs into $load fF, no derates,"
puts $channel "each against its clock port. Setup and hold: the larger of rise and fall. Clock-to-output:"
puts $channel "latest (late model) and earliest (early model) arrival, the later and the earlier edge."
puts $channel "Judged: every value within $tolerance ps, each edge."
puts $channel ""
puts $channel [format "%-18s %-8s | %9s %9s %7s | %9s %9s %7s" port clock "model" "flat" diff "model" "flat" diff]
set heading_in [format "%-18s %-8s | %27s | %27s" "" "" "setup" "hold"]
set heading_out [format "%-18s %-8s | %27s | %27s" "" "" "clock-to-output, latest" "earliest"]
set last ""
foreach row [lsort -index 0 $rows] {
  set kind [lindex $row 0]
  if {$kind ne $last} {
    puts $channel [set heading_$kind]
    set last $kind
  }
  puts $channel [format "%-18s %-8s | %9s %9s %7s | %9s %9s %7s" {*}[lrange $row 1 end]]
}
puts $channel ""
puts $channel [format "largest judged difference %.2f ps, tolerance %s ps: %s" $worst $tolerance \
  [expr {[llength $over] ? "FAIL" : "PASS"}]]
foreach line $over {
  puts $channel "  $line"
}
close $channel

puts [format "views model $corner: %d ports, input transition %s ps, largest difference %.2f ps, tolerance %s ps" \
  [llength $rows] $input_transition $worst $tolerance]
if {[llength $over]} {
  foreach line [lrange $over 0 19] {
    puts "views model $corner: FAIL $line"
  }
  exit 1
}
puts "views model $corner: PASS"
