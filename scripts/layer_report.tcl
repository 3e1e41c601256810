# Clock and reserved-track layer report

set check_name [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] check_util.tcl]
set block [check_read_db]
set tech [ord::get_db_tech]

if {![info exists ::env(LAYER_REPORT)] || $::env(LAYER_REPORT) eq ""} {
  check_abort "LAYER_REPORT names no file"
}
set trunk_layers {M6 M7}
set reserved_layers {M6 M7}

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [regexp {^M[0-9]+$} [$layer getName]]} { lappend layers [$layer getName] }
}

# Find the reserved tracks, every fourth from the first of the grid
set reserved [dict create]
foreach name $reserved_layers {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} { check_abort "no track grid on $name" }
  set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set list {}
  for {set index 0} {$index < [llength $tracks]} {incr index 4} { lappend list [lindex $tracks $index] }
  dict set reserved $name $list
}

# Trace the clock networks from their ports
# A net whose loads are all buffers, inverters or clock gates lies above the
# last buffer level, since a clock gate that drives flops is a level of the
# tree like a buffer. Clock gates pass the clock on, and their output nets are
# traced too.
proc is_buffer {inst} { return [regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$inst getMaster] getName]] }
proc is_clock_gate {inst} { return [regexp {^ICG} [[$inst getMaster] getName]] }

set trunk_nets {}
set leaf_nets {}
set queue {}
foreach port {clk cfg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { check_abort "port $port is missing or open" }
  lappend queue [$bterm getNet]
}
set seen [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [is_clock_gate $inst]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} { lappend queue $output }
    }
    if {![is_buffer $inst] && ![is_clock_gate $inst]} { incr sinks }
  }
  if {$sinks > 0} { lappend leaf_nets $net } else { lappend trunk_nets $net }
}
puts "$check_name: [llength $trunk_nets] clock nets above the last buffer level, [llength $leaf_nets] below it"

# Check a shape's centre line against the reserved tracks of its layer
# A wire touches a reserved track when its centre comes within one wire width.
proc on_reserved {layer x0 y0 x1 y1} {
  global reserved
  set tracks [dict get $reserved [$layer getName]]
  set reach [$layer getWidth]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [list $y0 $y1] low high
  } else {
    lassign [list $x0 $x1] low high
  }
  set index [lsearch -sorted -integer -bisect $tracks [expr {$high + $reach}]]
  return [expr {$index >= 0 && [lindex $tracks $index] >= $low - $reach}]
}

# Decode a routed wire into segments and pads
# The decoder gives points along paths. A via keeps the point and changes the
# layer, and a junction starts a new path at an earlier point. A segment is
# {layer x0 y0 x1 y1} along its centre line, a pad (via landing or patch) the
# same as a box. The Tcl binding cannot return a patch's offsets, so a patch
# is taken as a pad at the point it hangs from.
set decoder [odb::dbWireDecoder]
proc wire_shapes {net} {
  global decoder
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  $decoder begin $wire
  set points [dict create]
  set segments {}
  set pads {}
  set previous ""
  set layer ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        set layer [$decoder getLayer]
        set previous ""
      } \
      $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set junction [$decoder getJunctionValue]
        if {![dict exists $points $junction]} { check_abort "[$net getName]: junction $junction has no point" }
        set previous [dict get $points $junction]
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        if {$layer eq ""} { check_abort "[$net getName]: a point before any path" }
        lassign [$decoder getPoint] x y
        dict set points [$decoder getJunctionId] [list $x $y]
        if {$previous ne ""} {
          lassign $previous x0 y0
          lappend segments [list $layer [expr {min($x, $x0)}] [expr {min($y, $y0)}] [expr {max($x, $x0)}] [expr {max($y, $y0)}]]
        }
        set previous [list $x $y]
      } \
      $odb::dbWireDecoder_RECT {
        if {$previous eq ""} { check_abort "[$net getName]: a patch without a point" }
        lassign $previous x y
        lappend pads [list $layer $x $y $x $y]
      } \
      $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        set layer [$decoder getLayer]
        if {$previous eq ""} { check_abort "[$net getName]: a via without a point" }
        dict set points [$decoder getJunctionId] $previous
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $previous x y
        foreach metal [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend pads [list $metal $x $y $x $y]
        }
      } \
      $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM - $odb::dbWireDecoder_RULE {
      } \
      default {
        check_abort "[$net getName]: wire opcode $opcode is not understood"
      }
  }
  return [list $segments $pads]
}

proc segment_length {segment} {
  lassign $segment layer x0 y0 x1 y1
  return [expr {$x1 - $x0 + $y1 - $y0}]
}

# Collect the pin boxes of a net, widened by the access allowance
proc access_boxes {net reach} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  return $boxes
}

proc inside_any {segment boxes} {
  lassign $segment layer x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} { return 1 }
  }
  return 0
}

# Find how far a segment reaches past the nearest pin of its net, in whole
# half microns rounded up
proc pin_reach {net segment} {
  lassign $segment layer x0 y0 x1 y1
  set reach 1e9
  foreach box [access_boxes $net 0] {
    lassign $box bx0 by0 bx1 by1
    set reach [expr {min($reach, max($bx0 - $x0, $x1 - $bx1, $by0 - $y0, $y1 - $by1, 0))}]
  }
  return [expr {ceil(2.0 * $reach / [[ord::get_db_block] getDbUnitsPerMicron]) / 2.0}]
}

# Find a net's driving instance terminal, or none for a port
proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Find the width plus height of a net's pins in database units
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Add up the clock nets by level
# Trunk wire off M6 and M7 within 1 um of one of the net's pins is pin access,
# because the route must come down to the cell pins on M1 there. It is shown
# apart and not held against the trunk.
set access_reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set trunk [dict create]
set leaf [dict create]
set access [dict create]
set off_by_net [dict create]
set off_by_reach [dict create]
set unrouted {}
foreach level {trunk leaf} {
  foreach net [set ${level}_nets] {
    set shapes [wire_shapes $net]
    if {$shapes eq ""} {
      lappend unrouted [$net getName]
      continue
    }
    set boxes [expr {$level eq "trunk" ? [access_boxes $net $access_reach] : {}}]
    foreach segment [lindex $shapes 0] {
      set name [[lindex $segment 0] getName]
      if {$level eq "trunk" && $name ni $trunk_layers && [inside_any $segment $boxes]} {
        dict incr access $name [segment_length $segment]
      } else {
        dict incr $level $name [segment_length $segment]
        if {$level eq "trunk" && $name ni $trunk_layers} {
          dict incr off_by_net [$net getName] [segment_length $segment]
          dict incr off_by_reach [pin_reach $net $segment] [segment_length $segment]
        }
      }
    }
  }
}

# List the trunk wire off M6 and M7 by net and by its reach past the nearest
# pin, when LAYER_REPORT_NETS names a file
if {[info exists ::env(LAYER_REPORT_NETS)] && $::env(LAYER_REPORT_NETS) ne ""} {
  set out [open $::env(LAYER_REPORT_NETS) w]
  puts $out "Clock wire above the last buffer level off [join $trunk_layers { and }], outside the pin access"
  puts $out "\nBy reach past the nearest pin of the net (um, rounded up to 0.5):"
  foreach reach [lsort -real [dict keys $off_by_reach]] {
    puts $out [format "  up to %4.1f um: %6.1f um" $reach [um [dict get $off_by_reach $reach]]]
  }
  puts $out "\nBy net (um off the layers, span of the pins as width plus height in um, pins, driver):"
  set rows {}
  dict for {name length} $off_by_net {
    set net [$block findNet $name]
    set terminals [concat [$net getITerms] [$net getBTerms]]
    set driver [expr {[set term [net_driver_iterm $net]] eq "" ? "port" : [[[$term getInst] getMaster] getName]}]
    lappend rows [list [um $length] [um [pin_span $net]] [llength $terminals] $name $driver]
  }
  foreach row [lsort -real -decreasing -index 0 $rows] {
    puts $out [format "  %6.2f  %6.1f  %3d  %s (%s)" {*}$row]
  }
  close $out
  puts "$check_name: wrote $::env(LAYER_REPORT_NETS)"
}

# Add up every routed net and its shapes on the reserved tracks
set all [dict create]
set on_tracks [dict create]
set pad_hits [dict create]
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set shapes [wire_shapes $net]
  if {$shapes eq ""} continue
  incr routed
  foreach segment [lindex $shapes 0] {
    set layer [lindex $segment 0]
    set name [$layer getName]
    dict incr all $name [segment_length $segment]
    if {[dict exists $reserved $name] && [on_reserved {*}$segment]} {
      dict incr on_tracks $name [segment_length $segment]
    }
  }
  foreach pad [lindex $shapes 1] {
    set name [[lindex $pad 0] getName]
    if {[dict exists $reserved $name] && [on_reserved {*}$pad]} { dict incr pad_hits $name }
  }
}
puts "$check_name: $routed routed signal and clock nets"

# Write the table
proc figure {lengths name} {
  return [format "%.1f" [um [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : 0}]]]
}
set rows [list [list Layer "Clock above last buffer" "Trunk pin access" "Clock to sinks" "All nets" "On reserved tracks" \
  "Pads on reserved tracks"]]
foreach name $layers {
  set tracked [dict exists $reserved $name]
  lappend rows [list $name [figure $trunk $name] [figure $access $name] [figure $leaf $name] [figure $all $name] \
    [expr {$tracked ? [figure $on_tracks $name] : "-"}] \
    [expr {$tracked ? ([dict exists $pad_hits $name] ? [dict get $pad_hits $name] : 0) : "-"}]]
}
set widths {}
foreach column [lindex $rows 0] { lappend widths [string length $column] }
foreach row $rows {
  set index 0
  foreach cell $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
set lines [list "Wire length in um on $::env(FINAL_ODB)" \
  "Clock nets: [llength $trunk_nets] above the last buffer level, [llength $leaf_nets] from it to the sinks" ""]
foreach row $rows {
  set cells {}
  foreach cell $row width $widths { lappend cells [format "%*s" $width $cell] }
  lappend lines [join $cells "  "]
}
set text [join $lines \n]
puts $text
file mkdir [file dirname $::env(LAYER_REPORT)]
set handle [open $::env(LAYER_REPORT) w]
puts $handle $text
close $handle
puts "$check_name: wrote $::env(LAYER_REPORT)"

# Check the clock layers and the reserved tracks
set low 0
foreach name [dict keys $trunk] {
  if {$name ni $trunk_layers} { incr low [dict get $trunk $name] }
}
check_result clock_routed [expr {[llength $trunk_nets] > 0 && [llength $leaf_nets] > 0 && [llength $unrouted] == 0}] \
  "[llength $unrouted] of [expr {[llength $trunk_nets] + [llength $leaf_nets]}] clock nets unrouted[listed $unrouted]"
check_result clock_trunk_layers [expr {$low == 0}] \
  [format "%.1f um of clock wire above the last buffer level off %s" [um $low] [join $trunk_layers { and }]]
set track_length [tcl::mathop::+ 0 {*}[dict values $on_tracks]]
set track_pads [tcl::mathop::+ 0 {*}[dict values $pad_hits]]
check_result reserved_tracks [expr {$routed > 0 && $track_length == 0 && $track_pads == 0}] \
  [format "%.1f um of wire and %d pads on reserved %s tracks" [um $track_length] $track_pads [join $reserved_layers { and }]]

check_done
