# Abstract and netlists

set check_name [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] check_util.tcl]
set block [check_read_db]
set tech [ord::get_db_tech]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1

foreach variable {VIEWS_DIR VIEWS_WORK} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { check_abort "$variable names no folder" }
  file mkdir $::env($variable)
}
set lef $::env(VIEWS_DIR)/$design.lef
set stock $::env(VIEWS_WORK)/${design}_stock.lef

proc microns {value} {
  global dbu
  return [format "%.3f" [expr {double($value) / $dbu}]]
}

proc rect_line {x0 y0 x1 y1} {
  return "     RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# Write the netlists
# The plain netlist leaves out fill, taps and decap, which have no signal
# pins. The netlist with supplies keeps every instance.
set physical [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[signal_pin_count $master] == 0} { dict set physical [$master getName] 1 }
}
write_verilog -remove_cells [dict keys $physical] $::env(VIEWS_DIR)/$design.v
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/${design}_power.v
puts "$check_name: wrote $design.v without the [dict size $physical] physical masters, and ${design}_power.v"

# Write the stock abstract
# With -bloat_occupied_layers every layer that holds a shape of the block
# gets one obstruction over the whole block.
write_abstract_lef -bloat_occupied_layers $stock
set handle [open $stock]
set text [read $handle]
close $handle

# Split off the obstructions
if {![regexp -indices {\n  OBS\n(.*?)\n  END\nEND } $text -> body]} {
  check_abort "no OBS section in $stock"
}
set head [string range $text 0 [expr {[lindex $body 0] - 1}]]
set tail [string range $text [expr {[lindex $body 1] + 1}] end]
set obstructions [dict create]
set layer ""
foreach line [split [string range $text {*}$body] \n] {
  if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
    dict set obstructions $layer {}
  } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1] && $layer ne ""} {
    dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
  } else {
    check_abort "cannot read OBS line '$line' in $stock"
  }
}

# Check that M1 to M7 are covered whole
set full [list $die_x0 $die_y0 $die_x1 $die_y1]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set rects [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  if {[llength $rects] != 1 || [lmap value [lindex $rects 0] { expr {round($value * $dbu)} }] ne $full} {
    check_abort "the stock abstract does not cover $name whole"
  }
}

# Open the reserved tracks of M6 and M7
# Every fourth track, counted from the first of the layer's grid, carries no
# shape of the block. A wire on it needs its own width plus the layer's
# spacing on both sides, so each opening is width + 2 x spacing wide,
# centred on the track. The strips left between openings are wider than a
# wire, and a router would hold them to the wide-wire spacing. They are
# declared at the layer's width, because the block's shapes beside each
# opening are single wires.
set replaced [dict create]
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} { check_abort "no track grid on $name" }
  set width [$layer getWidth]
  set spacing [$layer getSpacing]
  set half [expr {$width / 2 + $spacing}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
    set low $die_y0
    set high $die_y1
  } else {
    set tracks [$grid getGridX]
    set low $die_x0
    set high $die_x1
  }

  # Cut the cover into strips between openings
  set strips {}
  set start $low
  set openings 0
  for {set index 0} {$index < [llength $tracks]} {incr index 4} {
    set track [lindex $tracks $index]
    set end [expr {max($low, $track - $half)}]
    if {$end > $start} { lappend strips [list $start $end] }
    set start [expr {min($high, $track + $half)}]
    incr openings
  }
  if {$high > $start} { lappend strips [list $start $high] }

  set lines [list "    LAYER $name DESIGNRULEWIDTH [microns $width] ;"]
  foreach strip $strips {
    lassign $strip from to
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lappend lines [rect_line $die_x0 $from $die_x1 $to]
    } else {
      lappend lines [rect_line $from $die_y0 $to $die_y1]
    }
  }
  dict set replaced $name $lines
  puts [format "%s: %s %d reserved tracks open, each %s um wide (width %s + 2 x spacing %s)" $check_name $name \
    $openings [microns [expr {2 * $half}]] [microns $width] [microns $spacing]]
}

# Collect the supply shapes on M8 and M9
# Via landings that lie inside a strap of the same layer add nothing.
proc inside {rect rects} {
  lassign $rect x0 y0 x1 y1
  foreach other $rects {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} { return 1 }
  }
  return 0
}
set straps [dict create M8 {} M9 {}]
set landings [dict create M8 {} M9 {}]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set name [[$box getTechLayer] getName]
        if {[dict exists $straps $name]} { dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        set name [[$shape getTechLayer] getName]
        if {[dict exists $landings $name]} {
          dict lappend landings $name [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
      }
    }
  }
}

# Obstruct the M8 and M9 shapes outside the pins
# The supply pins are M9 straps, so M9 is left open around them for the
# core's grid.
set pins [dict create M8 {} M9 {}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {[dict exists $pins $name]} { dict lappend pins $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
}
foreach name {M8 M9} {
  set shapes {}
  foreach rect [dict get $straps $name] {
    if {![inside $rect [dict get $pins $name]]} { lappend shapes $rect }
  }
  foreach rect [dict get $landings $name] {
    if {![inside $rect [dict get $straps $name]] && ![inside $rect [dict get $pins $name]]} { lappend shapes $rect }
  }
  set lines {}
  if {[llength $shapes] > 0} {
    lappend lines "    LAYER $name ;"
    foreach rect [lsort -integer -index 1 [lsort -unique $shapes]] { lappend lines [rect_line {*}$rect] }
  }
  dict set replaced $name $lines
  puts "$check_name: $name [llength [dict get $straps $name]] straps, [llength [dict get $pins $name]] pin shapes, [llength $shapes] obstructions"
}

# Write the abstract
set body {}
dict for {name rects} $obstructions {
  if {[dict exists $replaced $name]} {
    lappend body {*}[dict get $replaced $name]
    continue
  }
  lappend body "    LAYER $name ;"
  foreach rect $rects { lappend body "     RECT  [join $rect { }] ;" }
}
set handle [open $lef w]
puts $handle "# Generated by make views (scripts/views_abstract.tcl) from the routed database, not edited by hand"
puts -nonewline $handle "$head[join $body \n]$tail"
close $handle
puts "$check_name: wrote $lef"
