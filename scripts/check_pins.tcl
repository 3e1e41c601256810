# Pin edges

set check_name [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] check_util.tcl]
set block [check_read_db]

set sides {
  north {fetch_* hist_* pred_*}
  south {resolve_* redirect_*}
  west  {cfg_* scan_* test_mode rst_n cfg_rst_n}
  corner {clk}
}

# Keep clk within this share of both edges from the south-west corner
set corner_share 0.05

set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1

# Find the die edges that a pin box touches
proc touched_edges {box} {
  global die_x0 die_y0 die_x1 die_y1
  set edges {}
  if {[$box yMin] <= $die_y0} { lappend edges south }
  if {[$box yMax] >= $die_y1} { lappend edges north }
  if {[$box xMin] <= $die_x0} { lappend edges west }
  if {[$box xMax] >= $die_x1} { lappend edges east }
  return $edges
}

proc wanted_side {name} {
  global sides
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $side }
    }
  }
  return $wanted
}

# Check every signal port
set misplaced {}
set counts [dict create north 0 south 0 west 0 corner 0]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set name [$bterm getName]
  set wanted [wanted_side $name]
  if {$wanted eq ""} {
    lappend misplaced "$name has no rule"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name has [llength $pins] placed pins"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set edges [touched_edges $box]
  if {$wanted eq "corner"} {
    set near_x [expr {[$box xMax] - $die_x0 <= $corner_share * ($die_x1 - $die_x0)}]
    set near_y [expr {[$box yMax] - $die_y0 <= $corner_share * ($die_y1 - $die_y0)}]
    set ok [expr {$near_x && $near_y && ("south" in $edges || "west" in $edges)}]
    set where [format "x %.2f y %.2f um" [um [$box xCenter]] [um [$box yCenter]]]
  } else {
    set ok [expr {$edges eq $wanted}]
    set where [expr {[llength $edges] ? [join $edges /] : "inside the die"}]
  }
  if {$ok} {
    dict incr counts $wanted
  } else {
    lappend misplaced "$name on $where, $wanted required"
  }
}
puts "$check_name: [dict get $counts north] north, [dict get $counts south] south, [dict get $counts west] west, [dict get $counts corner] at the south-west corner"
check_result pin_edges [expr {$ports > 0 && [llength $misplaced] == 0}] \
  "$ports ports, [llength $misplaced] misplaced[listed $misplaced]"

check_done
