# Placement report

# Load the placed design in the flow's environment (make run)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_paths.txt
set block [ord::get_db_block]

# Measure the areas
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# Write the summary and the worst setup paths at the slow corner
set out [open $report w]
puts $out [format "Core %.2f x %.2f um, %d cells, cell area %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_width $core_height $cells $cell_area $macro_area $utilization]
puts $out [format "Setup WNS %.1f ps, TNS %.1f ps (slow corner, placement parasitics)" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
close $out
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 40 -format end >> $report
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
puts "Placement report: [exec head -2 $report]"

# Draw the placed design without the grid
# The display controls exist only in the GUI, so the picture is taken in an
# offscreen GUI session.
proc draw_placement {path} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::fit
  save_image -width 1600 $path
}
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "draw_placement $::env(REPORTS_DIR)/3_place.png" false
puts "Placement picture: $::env(REPORTS_DIR)/3_place.png"
