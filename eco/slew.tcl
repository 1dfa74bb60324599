# Worst slew on the nets that the ECO changed, against the flow's margin below the
# Liberty limit (sta, one corner a run)

set corner $::env(CORNER)
set limit_ps $::env(LIMIT_PS)
foreach path [list $::env(NETLIST) $::env(SPEF) $::env(NETS)] {
  if {![file readable $path]} {
    puts "eco slew $corner: cannot read $path"
    exit 1
  }
}

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach {part stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $kit/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_$stamp
  }
}
read_liberty $kit/fakeram_256x128.lib
read_verilog $::env(NETLIST)
link_design kamet_ddc
read_spef $::env(SPEF)
read_sdc constraints/kamet_ddc_func.sdc
set_propagated_clock [all_clocks]

set channel [open $::env(NETS)]
set names [split [string trim [read $channel]] "\n"]
close $channel

# Clock nets are held to the clock-path limit by the clock tree check
set worst 0
set worst_pin ""
set counted 0
set over 0
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts "eco slew $corner: net $name is not in the netlist"
    exit 1
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_clock]} {
      continue
    }
    foreach transition {rise fall} {
      set slew [get_property $pin slew_max_$transition]
      incr counted
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit_ps} {
        incr over
        puts [format "over: %s %s %.1f ps" [get_full_name $pin] $transition $slew]
      }
    }
  }
}
if {$counted == 0} {
  puts "eco slew $corner: no data pin on the [llength $names] nets"
  exit 1
}
puts [format "eco slew %s: %d nets, worst %.1f ps at %s, limit %.1f ps, %d over" $corner [llength $names] \
  $worst $worst_pin $limit_ps $over]
exit [expr {$over > 0}]
