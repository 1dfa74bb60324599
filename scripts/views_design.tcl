# Kit Liberty at one corner, the SRAM's typical view and the netlist (sta, sourced)

if {![file readable $netlist]} {
  error "cannot read $netlist"
}

# The stamps the flow reads; FF has a second SIMPLE file that it does not use.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {part stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
  foreach flavour {RVT LVT SLVT} {
    read_liberty $kit/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_$stamp
  }
}
read_liberty $kit/fakeram_256x128.lib

read_verilog $netlist
link_design kamet_ddc
