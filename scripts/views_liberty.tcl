# Liberty timing models of the routed block at one corner, mode func (sta)

source [file dirname [info script]]/views_corner.tcl
set output $::env(OUTPUT)
set early_output [file rootname $output]_early.lib

# clk_s and clk_q are pulse-gated copies of clk_core, defined on gate outputs inside the
# block. write_timing_model drops every arc whose clock has no port, so the divided clocks
# are removed and clk_core is traced through the gates to the same registers, with the
# same latency. A chip sees the sample ports against clk_core.
delete_generated_clock [get_clocks {clk_s clk_q}]

# Derates, port delays and loads are set aside by write_timing_model itself.
write_timing_model -library_name kamet_ddc_func_$corner -cell_name kamet_ddc $output.tmp
set channel [open $output.tmp]
set text [read $channel]
close $channel
file delete $output.tmp

# Clock-to-output tables
# The writer builds them from the output driver's own table with a lumped load, which at
# SS came out 10 to 13 ps later than the timer gives the routed output with its wire. It
# also has one table for both checks, the latest arrival, while the earliest came 18 to
# 36 ps sooner at SS even without derates. Each point is therefore replaced by the
# timer's arrival at the port with that load outside: the latest in the model, the
# earliest in a second model for hold, which a chip reads as its min library.
# OpenSTA reduces the parasitics with the loads of the first timing after read_spef, and
# times a later set_load up to 12 ps off, so the SPEF is read again for each load.
unset_timing_derate
proc pin_before {text position} {
  return [lindex [regexp -all -inline {pin\("([^"]+)"\)} [string range $text 0 $position]] end]
}
proc arrival_at {pin rf path_delay} {
  set ends [find_timing_paths -${rf}_to [get_ports $pin] -path_delay $path_delay -unconstrained]
  if {[llength $ends] != 1} {
    error "no $rf path to $pin"
  }
  return [expr {[[[lindex $ends 0] path] arrival] * 1e12}]
}
set tables {}
foreach {whole kind loads values} [regexp -all -indices -inline \
    {(cell_rise|cell_fall)\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);} $text] {
  set pin [pin_before $text [lindex $whole 0]]
  set rf [expr {[string range $text {*}$kind] eq "cell_rise" ? "rise" : "fall"}]
  set points [lmap load [split [string range $text {*}$loads] ,] {string trim $load}]
  lappend tables [list $pin $rf $points $values]
}
if {![llength $tables]} {
  error "no clock-to-output table in the model"
}
set load_points [lindex $tables 0 2]
set arrival {}
foreach load $load_points {
  set_load $load [all_outputs]
  read_spef $parasitics
  foreach table $tables {
    lassign $table pin rf points
    if {$points ne $load_points} {
      error "table of $pin has loads {$points}, expected {$load_points}"
    }
    dict set arrival late $pin $rf $load [arrival_at $pin $rf max]
    dict set arrival early $pin $rf $load [arrival_at $pin $rf min]
  }
}

foreach side {late early} path [list $output $early_output] {
  set model $text
  foreach table [lreverse $tables] {
    lassign $table pin rf points values
    set timed [join [lmap load $points {format %.5f [dict get $arrival $side $pin $rf $load]}] ,]
    set model [string replace $model {*}$values $timed]
  }

  # The writer gives each output pin the capacitance of its wire inside the block. A chip
  # timer adds that to the load outside, and the tables already hold it. The writer also
  # leaves the cell area without its semicolon.
  regsub -all {(direction : output;\s*capacitance : )[0-9.]+;} $model {\10.0000;} model
  regsub -line {^(\s*area\s*:\s*[0-9.]+)\s*$} $model {\1;} model
  set note "write_timing_model (OpenSTA) at $corner from [file tail $netlist] and [file tail $parasitics];\
 every input at $input_transition ps with no driving cell, no derates; clock-to-output at the $side arrival"
  regsub -line {^(\s*comment\s*:\s*)"";} $model "\\1\"$note\";" model
  if {$side eq "early"} {
    regsub {^library \(kamet_ddc_func_(\w+)\)} $model {library (kamet_ddc_func_\1_early)} model
  }
  set channel [open $path w]
  puts -nonewline $channel $model
  close $channel
  puts "views: [file tail $path], input transition $input_transition ps at every input, clock-to-output $side"
}
