# One corner of the routed block under the hand-off port conditions (sta, sourced)

set corner $::env(CORNER)
set netlist $::env(NETLIST)
set parasitics $::env(SPEF)
set sdc $::env(SDC)
set input_transition $::env(INPUT_TRANSITION)
foreach path [list $parasitics $sdc] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}
source [file dirname [info script]]/views_design.tcl
read_spef $parasitics

# Block constraints without the outside
# The project SDC puts a BUFx2 on every input, so its delay would sit in every arc of the
# model, clock ports included. The driving cells are left out here and every input gets
# one stated transition instead. The port delays go too: they would only be replaced, and
# OpenSTA cannot safely remove one that has a reference pin.
set left_out {set_driving_cell set_input_delay set_output_delay}
foreach command $left_out {
  rename $command project_$command
  proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc $sdc
foreach command $left_out {
  rename $command {}
  rename project_$command $command
}
set_input_transition $input_transition [all_inputs]
