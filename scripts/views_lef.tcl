# Abstract LEF of the routed block (openroad)

set output $::env(OUTPUT)
read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $output.tmp

# Obstructions
# The bloated abstract covers each layer in use with one box up to the highest shape,
# which leaves a strip along the north edge of the die open. The boxes are widened to
# the die, so that the whole footprint is obstructed up to M7. They lie over the pins and
# the M7 supply straps as the tool writes them: in a trial top with two copies 8 um apart,
# OpenROAD's router connected the sample, ring and clock pins through them without a
# violation, and pdngen placed its M7 to M8 vias on the straps.
set die [[ord::get_db_block] getDieArea]
set die_box [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}]]
set channel [open $output.tmp]
set text [read $channel]
close $channel
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\nEND kamet_ddc" $text]
if {$start < 0 || $end < 0} {
  error "no obstruction section in the abstract from write_abstract_lef"
}
set obstructions [regsub -all {RECT [^;]+;} [string range $text $start $end] "RECT  $die_box ;"]
set text "[string range $text 0 [expr {$start - 1}]]$obstructions[string range $text [expr {$end + 1}] end]"
set channel [open $output w]
puts -nonewline $channel $text
close $channel
file delete $output.tmp
puts "views: [file tail $output], obstructions widened to the die ($die_box)"
