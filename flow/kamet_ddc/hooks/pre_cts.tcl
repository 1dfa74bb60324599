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

# Clock taps
# Each root gate, each enable gate of synthesis and one buffer for the registers that a
# gated net drives directly stand together at a tap, and every net out of the tap gets a
# tree of its own (-clk_nets). Left to itself, the builder put a tree level above each
# gate and then padded every branch to the deepest of those stacks. clock.tcl pads the
# shallow trees at the tap once they stand.
set ::tap_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set ::clock_tree_nets {}

proc gather_at_tap {net x y} {
  set block [ord::get_db_block]
  set registers {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend registers $iterm
    }
  }
  if {[llength $gates] == 0} {
    lappend ::clock_tree_nets [$net getName]
    return
  }
  foreach gate $gates {
    $gate setLocation [flow::to_dbu $x] [flow::to_dbu $y]
    $gate setPlacementStatus PLACED
    gather_at_tap [[$gate findITerm GCLK] getNet] $x $y
  }
  if {[llength $registers] > 0} {
    set name [$net getName]
    set buffer [odb::dbInst_create $block $::tap_buffer tap_$name]
    set tree [odb::dbNet_create $block ${name}_registers]
    $tree setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tree
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $tree
    }
    $buffer setLocation [flow::to_dbu $x] [flow::to_dbu $y]
    $buffer setPlacementStatus PLACED
    lappend ::clock_tree_nets [$tree getName]
  }
}

# The clk_core tap stands at the mouth of the trunk channel, just below the SRAM row, where
# global placement left a box free (hooks/pre_place.tcl).
set core_mux [lindex [flow::find_insts u_clocking.u_mux_core.*] 0]
gather_at_tap [[$core_mux findITerm Y] getNet] {*}[flow::core_tap]

# Root gates
# Each root gate drives its tap buffer, the SRAM branches and the enable gates of synthesis,
# which the tree builder moves out towards their registers. The RTL's ICGx2 reached 150 ps
# of clock slew there at SS in a full run, so the flow sizes the four gates up to the
# kit's strongest gate of the same function.
set root_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
foreach gate [flow::find_insts u_clocking.u_gate_*.u_icg] {
  $gate swapMaster $root_gate
}

# The ring_clk tap stands at the middle of the ring node's registers.
set ring_mux [lindex [flow::find_insts u_clocking.u_mux_ring.*] 0]
set ring_root [[$ring_mux findITerm Y] getNet]
set xs {}
set ys {}
foreach iterm [$ring_root getITerms] {
  if {![$iterm isOutputSignal]} {
    lassign [$iterm getAvgXY] - x y
    lappend xs [flow::to_um $x]
    lappend ys [flow::to_um $y]
  }
}
gather_at_tap $ring_root [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

# The ring mux (an AO22x2) stands by the pins on the south edge, 120 um from its tap, and
# its edge reached 122 ps there. A BUFx16f beside it drives the wire.
set ring_loads {}
foreach iterm [$ring_root getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend ring_loads $iterm
  }
}
lassign [[$ring_mux findITerm Y] getAvgXY] - x y
flow::add_clock_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] ring_root_driver $ring_root \
  $ring_loads $x $y

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

puts "Clock trees from the taps: [join $::clock_tree_nets {, }]"
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::clock_tree_nets}"
