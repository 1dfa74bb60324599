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
puts [format "Outline from the area: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f%%),\
  die %.2f x %.2f um" $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

# The die was frozen with the RTL (FROZEN_DIE, width and height in um), and a later
# synthesis change keeps it: the core is the frozen die less the margin. Without
# FROZEN_DIE the outline follows the area as above.
if {[info exists ::env(FROZEN_DIE)] && $::env(FROZEN_DIE) ne ""} {
  lassign $::env(FROZEN_DIE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
}
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
puts [format "Outline: core %.3f x %.3f um (%.1f%%), die %.3f x %.3f um" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
