# Hand-off SDC read alone on the hand-off netlist, every object matched (sta)

set sdc $::env(SDC)
set mode $::env(MODE)
set channel [open $sdc]
set text [read $channel]
close $channel
if {[regexp -line {^\s*source\s} $text]} {
  puts "sdc $mode: FAIL [file tail $sdc] sources another file"
  exit 1
}

set corner TT
set netlist $::env(NETLIST)
source [file dirname [info script]]/views_design.tcl

# Every query that finds nothing is an error
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command plain_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [plain_COMMAND -quiet {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
if {[catch {read_sdc $sdc} message]} {
  puts "sdc $mode: FAIL reading [file tail $sdc]: $message"
  exit 1
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $unmatched] || ![llength $clocks]} {
  foreach query [lrange $unmatched 0 9] {
    puts "sdc $mode: FAIL unmatched: $query"
  }
  puts "sdc $mode: FAIL ([llength $unmatched] unmatched queries, clocks {$clocks})"
  exit 1
}
puts "sdc $mode: PASS [file tail $sdc] read alone, no source, every object matched, clocks $clocks"
