# Placement padding

set check_name [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] check_util.tcl]
set block [check_read_db]

set min_pins 5

# Collect the row segments by height
set segments [dict create]
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  set site_width [[$row getSite] getWidth]
}
if {[dict size $segments] == 0} {
  check_abort "the database has no rows"
}

# Collect the placed cells by row
# Fill and decap cover every gap on the final database, so they count as free space.
set rows [dict create]
set padded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_filler $master] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set needs [expr {[signal_pin_count $master] >= $min_pins}]
  if {$needs} { incr padded }
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $needs $inst]
}
puts "$check_name: $padded placed cells of masters with $min_pins or more signal pins, site [um $site_width] um"

# Find each padded cell's free space on both sides
set offrow {}
set crowded {}
dict for {y cells} $rows {
  if {![dict exists $segments $y]} {
    lappend offrow [[lindex $cells 0 3] getName]
    continue
  }
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x0 x1 needs inst
    if {!$needs} continue
    set left 0
    set right 0
    foreach segment [dict get $segments $y] {
      lassign $segment start end
      if {$x0 >= $start && $x1 <= $end} { lassign $segment left right }
    }
    if {$index > 0} { set left [expr {max($left, [lindex $cells $index-1 1])}] }
    if {$index < $count - 1} { set right [expr {min($right, [lindex $cells $index+1 0])}] }
    set left_gap [expr {$x0 - $left}]
    set right_gap [expr {$right - $x1}]
    if {$left_gap < $site_width || $right_gap < $site_width} {
      lappend crowded [format "%s (%s) %d|%d sites" [$inst getName] [[$inst getMaster] getName] \
        [expr {$left_gap / $site_width}] [expr {$right_gap / $site_width}]]
    }
  }
}
check_result rows [expr {[llength $offrow] == 0}] "[llength $offrow] cell rows outside every placement row[listed $offrow]"
check_result padding [expr {$padded > 0 && [llength $crowded] == 0}] \
  "[llength $crowded] of $padded cells lack one free site on either side[listed $crowded]"

check_done
