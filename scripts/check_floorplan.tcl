# Utilization, aspect ratio and SLVT share

set check_name [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] check_util.tcl]
set block [check_read_db]

set utilization_target 0.52
set utilization_margin 0.01
set aspect_target 1.5
set aspect_margin 0.01
set slvt_limit 0.25

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set macros 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_filler $master]} continue
  if {![$inst isPlaced]} { incr unplaced }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt_cells }
}
puts [format "%s: %d cells of %.1f um2, %d macros of %.1f um2, %d unplaced" \
  $check_name $cells $cell_area $macros $macro_area $unplaced]
if {$cells == 0 || $macros == 0} {
  check_abort "the database holds $cells cells and $macros macros"
}

# Check utilization over the core
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
check_result utilization [expr {$unplaced == 0 && abs($utilization - $utilization_target) <= $utilization_margin + 1e-9}] \
  [format "%.2f%% of %.1f um2 core, %.0f%% +- %.0f required" [expr {100 * $utilization}] $core_area \
    [expr {100 * $utilization_target}] [expr {100 * $utilization_margin}]]

# Check the core aspect ratio
set aspect [expr {$core_width / $core_height}]
check_result aspect_ratio [expr {abs($aspect / $aspect_target - 1) <= $aspect_margin}] \
  [format "core %.3f x %.3f um, %.4f:1, %.1f:1 within %.0f%% required" $core_width $core_height $aspect \
    $aspect_target [expr {100 * $aspect_margin}]]

# Check the SLVT share
set share [expr {double($slvt_cells) / $cells}]
check_result slvt_share [expr {$share <= $slvt_limit}] \
  [format "%d of %d cells SLVT, %.1f%%, at most %.0f%% allowed" $slvt_cells $cells [expr {100 * $share}] \
    [expr {100 * $slvt_limit}]]

check_done
