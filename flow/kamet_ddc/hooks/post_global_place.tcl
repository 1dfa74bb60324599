# The clock tap box opens again after global placement (POST_GLOBAL_PLACE_TCL); see
# hooks/pre_place.tcl

source $::env(FLOW_LIB)/flow.tcl

flow::open_tap_box
puts "Placement blockage over the clock tap removed"
