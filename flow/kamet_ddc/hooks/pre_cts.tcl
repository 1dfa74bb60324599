# Clock wires and SRAM clock pins ahead of the tree

source $::env(FLOW_LIB)/flow.tcl

# The platform estimates clock wires at 51 ohm/um, an average of the lower layers. The tree
# runs on the upper layers, so the builder and the repairs after it take M5's figures
# (19 ohm/um).
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts the SRAMs on a macro tree of their own, which clocks them far from
# the registers around them. Their clock pins are taken off before the tree and hung on
# the register tree after it (clock.tcl).
set ::sram_clock_nets {}
foreach macro [flow::macros] {
  set iterm [$macro findITerm clk]
  lappend ::sram_clock_nets [list [$macro getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "Clock pins of [llength $::sram_clock_nets] SRAMs taken off for the tree"

# Divided clocks
# The tree builder balances each clock from its own source. It finds no clk_core path to a
# register behind a sample or quarter gate, takes its arrival as zero and pads that branch
# by hundreds of ps. Without the generated clocks, clk_core reaches every sink through the
# root gates and the whole tree is built to one insertion delay. clock.tcl reads the
# constraints again once the tree stands.
foreach clock [sta::all_clocks] {
  if {[$clock is_generated]} {
    puts "Generated clock [sta::get_name $clock] left out while the tree is built"
    delete_generated_clock $clock
  }
}
