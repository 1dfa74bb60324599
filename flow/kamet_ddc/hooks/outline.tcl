# Outline from the synthesized area

source $::env(FLOW_LIB)/flow.tcl

eliminate_dead_logic

# Core at the target utilization of cells and macros, at the target width to height
lassign [flow::design_area] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION_TARGET)}]
set site [flow::site]
set site_width [flow::to_um [$site getWidth]]
set row_height [flow::to_um [$site getHeight]]
set core_width [flow::snap [expr {sqrt($core_area * $::env(CORE_ASPECT_TARGET))}] $site_width]
set core_height [flow::snap [expr {$core_area / $core_width}] $row_height]

# Die with a margin of whole rows and sites
set margin [flow::snap $::env(CORE_MARGIN_TARGET) $row_height]
set margin [flow::snap $margin $site_width]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f%%), die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
