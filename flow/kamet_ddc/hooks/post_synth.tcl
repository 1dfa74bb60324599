# Scan flops and cell counts after synthesis

source $::env(FLOW_LIB)/flow.tcl
source $::env(FLOW_LIB)/scan.tcl

flow::swap_to_scan_flops scan_en
flow::report_cell_kinds "Cells after synthesis and scan replacement"
flow::report_vt_mix
