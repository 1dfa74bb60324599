# Room for the clock tap, ahead of global placement (PRE_GLOBAL_PLACE_TCL)
#
# hooks/pre_cts.tcl gathers the root gates, the enable gates of synthesis and the tap
# buffers at the clk_core tap, and clock.tcl pads the trees there. In a full placement the
# spot was taken, and the legalizer spread some 25 gates up to 130 um from it, each then
# fed by a long clock wire. Global placement keeps a box free at the tap (CLOCK_TAP_BOX).
# The blockage is removed right after it (hooks/post_global_place.tcl): the detailed
# placer's check fails on the tap cells under it.

source $::env(FLOW_LIB)/flow.tcl

set box [flow::core_tap_box]
odb::dbBlockage_create [flow::block] {*}[lmap value $box {flow::to_dbu $value}]
puts [format "Placement blockage over the clock tap: %.2f %.2f %.2f %.2f um" {*}$box]
