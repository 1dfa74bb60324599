# Stand-alone SDC of one mode, written from the project SDC on the routed block (sta)

set mode $::env(MODE)
set source $::env(SOURCE)
set output $::env(OUTPUT)
set corner SS
set netlist $::env(NETLIST)
source [file dirname [info script]]/views_design.tcl
read_spef $::env(SPEF)

# The project SDC picks the reference pins of its port delays from the clock arrivals of
# the routed tree, at SS. write_sdc keeps the pins and drops the helper that found them.
set ::clock_tree_built 1
read_sdc $source
write_sdc -no_timestamp -digits 4 $output.tmp

set channel [open $output.tmp]
set text [read $channel]
close $channel
set channel [open $output w]
puts $channel "# kamet_ddc $mode mode (ps, fF), written by write_sdc (OpenSTA) from $source"
puts $channel "# on the routed netlist with the SS parasitics; port delays count from the clock pins named."
puts -nonewline $channel $text
close $channel
file delete $output.tmp
puts "views: [file tail $output]"
