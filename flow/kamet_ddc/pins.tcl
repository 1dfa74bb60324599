# kamet_ddc pin edges

source $::env(FLOW_LIB)/flow.tcl

# The SRAM row covers the north part of the west and east edges, so the side pins stay in
# the south band below it.
lassign [flow::die_box] die_x0 die_y0 die_x1 die_y1
set row_bottom $die_y1
foreach macro [flow::macros] {
  set row_bottom [expr {min($row_bottom, [lindex [flow::inst_box $macro] 1])}]
}
set band_top [expr {$row_bottom - $::env(SRAM_HALO)}]
set band_bottom [expr {$die_y0 + $::env(CORE_MARGIN_TARGET)}]
set centre [expr {($die_x0 + $die_x1) / 2}]
set quarter [expr {($die_x1 - $die_x0) / 4}]

# Sample input on the west edge, beside the port registers and the packer
set_io_pin_constraint -region [format "left:%.2f-%.2f" $band_bottom $band_top] \
  -pin_names [flow::port_names s_axis_*]

# Sample output on the lower east edge, beside the adder tree
set_io_pin_constraint -region [format "right:%.2f-%.2f" $band_bottom $band_top] \
  -pin_names [flow::port_names m_axis_*]

# Clocks on the south edge below the trunk channel, so that the trunk rises straight
# into the channel's mouth and never runs under an SRAM
lassign [flow::trunk_channel] trunk_west trunk_east
set trunk [expr {($trunk_west + $trunk_east) / 2}]
set clock_ports [concat [flow::port_names clk_core] [flow::port_names ring_clk] [flow::port_names scan_clk]]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$trunk - 4}] [expr {$trunk + 4}]] \
  -pin_names $clock_ports

# Ring and resets west of the clocks, divider sync and test ports east of them
set south_west [concat [flow::port_names ring_in_*] [flow::port_names ring_out_*] \
  [flow::port_names rst_n] [flow::port_names ring_rst_n]]
set south_east [concat [flow::port_names div_sync] [flow::port_names scan_mode] \
  [flow::port_names scan_en] [flow::port_names scan_in*] [flow::port_names scan_out*]]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$centre - $quarter}] [expr {$trunk - 5}]] \
  -pin_names $south_west
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$trunk + 5}] [expr {$centre + $quarter}]] \
  -pin_names $south_east
