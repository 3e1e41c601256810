# Placement check

set failures 0
set passes 0
proc report {name ok detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts "PASS $name: $detail"
  } else {
    incr failures
    puts "FAIL $name: $detail"
  }
}

proc stop {} {
  global failures passes
  puts "check_placement: [expr {$passes + $failures}] checks, $failures failed"
  exit [expr {$failures > 0}]
}

# Read the inputs
set root [file dirname [file dirname [file normalize [info script]]]]
set config_file $root/flow/config.mk
if {![info exists ::env(PLACED_ODB)]} {
  report inputs 0 "PLACED_ODB names no database"
  stop
}
foreach file [list $::env(PLACED_ODB) $config_file] {
  if {![file readable $file]} {
    report inputs 0 "cannot read $file"
    stop
  }
}
puts "check_placement: reading $::env(PLACED_ODB)"
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read a setting from the flow configuration
proc setting {name} {
  global config_file
  set handle [open $config_file]
  set value ""
  foreach line [split [read $handle] \n] {
    if {[regexp "^\\s*(?:override\\s+)?(?:export\\s+)?$name\\s*\\??=\\s*(.*?)\\s*$" $line -> found]} {
      set value $found
    }
  }
  close $handle
  return $value
}

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# Settings
report setting:max_routing_layer [expr {[setting MAX_ROUTING_LAYER] eq "M7"}] \
  "MAX_ROUTING_LAYER is '[setting MAX_ROUTING_LAYER]', M7 required"
report setting:dont_use [expr {[string match *DFFHQx4* [setting DONT_USE_CELLS]]}] \
  "DONT_USE_CELLS '[setting DONT_USE_CELLS]' must bar DFFHQx4"
report setting:corners [expr {[setting CORNERS] eq "slow fast"}] "CORNERS is '[setting CORNERS]'"
set target [setting CORE_UTILIZATION_TARGET]
report setting:utilization [expr {[string is double -strict $target] && abs($target - 0.52) < 1e-6}] \
  "CORE_UTILIZATION_TARGET is '$target', 0.52 required"

# Utilization
# Cells but fill and decap, plus macros, over the core. The placed design may
# not pass the routed target yet, and its cells grow by at most 24% more.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER} || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {![$inst isPlaced]} { incr unplaced }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
report placement:all_placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
report placement:utilization [expr {$utilization <= 0.53 && $utilization * 1.24 >= 0.51}] \
  [format "%.1f%% of %.0f um2, between 41.1%% and 53%% required" [expr {100 * $utilization}] $core_area]

# Macros
# A macro's pin edge is the side nearest its signal pins. In front of it
# lies a keep-out of 5 um, inside the core, clear of other macros.
set hold_channel 5.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
report macros:count [expr {[llength $macros] == 21}] "[llength $macros] macros, 21 required"

proc pins_left {master} {
  set left 0
  set right 0
  set middle [expr {[$master getWidth] / 2}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[[$mterm getBBox] xCenter] < $middle} { incr left } else { incr right }
  }
  return [expr {$left > $right}]
}

proc blocked_area {x0 y0 x1 y1} {
  set covered 0.0
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    set dx [expr {min($x1, [um [$box xMax]]) - max($x0, [um [$box xMin]])}]
    set dy [expr {min($y1, [um [$box yMax]]) - max($y0, [um [$box yMin]])}]
    if {$dx > 0 && $dy > 0} { set covered [expr {$covered + $dx * $dy}] }
  }
  return $covered
}

set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set bad_orient {}
set bad_facing {}
set bad_keepout {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} { lappend bad_orient "$name $orient" }

  # Strip in front of the pin edge
  set box [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  set pins_west [expr {[pins_left [$inst getMaster]] == ($orient eq "R0")}]
  if {$pins_west} {
    lassign [list [expr {$x0 - $hold_channel}] $y0 $x0 $y1] sx0 sy0 sx1 sy1
  } else {
    lassign [list $x1 $y0 [expr {$x1 + $hold_channel}] $y1] sx0 sy0 sx1 sy1
  }

  # Pins face logic: the strip is inside the core and clear of macros
  set clear [expr {$sx0 >= [lindex $core_box 0] && $sx1 <= [lindex $core_box 2]}]
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[um [$obox xMin]] < $sx1 && [um [$obox xMax]] > $sx0 && [um [$obox yMin]] < $sy1 && [um [$obox yMax]] > $sy0} {
      set clear 0
    }
  }
  if {!$clear} { lappend bad_facing "$name ([expr {$pins_west ? "west" : "east"}])" }

  # The strip is a keep-out
  set covered [blocked_area $sx0 $sy0 $sx1 $sy1]
  if {$covered < 0.95 * ($sx1 - $sx0) * ($sy1 - $sy0)} { lappend bad_keepout [format "%s (%.0f um2)" $name $covered] }
}
proc listed {items} {
  if {[llength $items] == 0} { return "" }
  return ": [join [lrange $items 0 5] {, }][expr {[llength $items] > 6 ? " ..." : ""}]"
}
report macros:orientation [expr {[llength $bad_orient] == 0}] \
  "[llength $bad_orient] of [llength $macros] not R0 or MY[listed $bad_orient]"
report macros:pins_face_logic [expr {[llength $bad_facing] == 0}] \
  "[llength $bad_facing] of [llength $macros] face the core edge or a macro within $hold_channel um[listed $bad_facing]"
report macros:keepout [expr {[llength $bad_keepout] == 0}] \
  "[llength $bad_keepout] of [llength $macros] lack a blocked strip of $hold_channel um before the pins[listed $bad_keepout]"

# Pins
# Each port lies on its edge; clk at the south-west corner and cfg_clk beside it.
set die [$block getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set sides {
  north {fetch_* hist_* pred_*}
  south {resolve_* redirect_* clk}
  west  {cfg_* scan_* test_mode rst_n cfg_rst_n}
}
proc side_of {x y} {
  global die_box
  lassign $die_box dx0 dy0 dx1 dy1
  set distances [list [expr {$y - $dy0}] south [expr {$dy1 - $y}] north [expr {$x - $dx0}] west [expr {$dx1 - $x}] east]
  set best [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  return $best
}
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $side }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [um [$box xCenter]]
  set y [um [$box yCenter]]
  set side [side_of $x $y]
  if {$side ne $wanted} {
    lappend misplaced "$name on $side, [expr {$wanted eq "" ? "no rule" : $wanted}] required"
  }
  if {$name eq "clk" && $x > [lindex $die_box 0] + 0.05 * ([lindex $die_box 2] - [lindex $die_box 0])} {
    lappend misplaced [format "clk at x = %.1f um, not at the south-west corner" $x]
  }
  if {$name eq "cfg_clk" && $y > [lindex $die_box 1] + 0.05 * ([lindex $die_box 3] - [lindex $die_box 1])} {
    lappend misplaced [format "cfg_clk at y = %.1f um, not beside the south-west corner" $y]
  }
}
report pins:sides [expr {[llength $misplaced] == 0 && $ports > 0}] "$ports ports, [llength $misplaced] misplaced[listed $misplaced]"

# Scan chains
# Trace each chain from scan_in[i] through SI and QN, across buffers, to scan_out[i].
proc buffer_like {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Nets reached from a net through buffers and inverters
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [buffer_like $inst]} {
        set out [single_output $inst]
        if {$out ne "NULL" && $out ni $nets} { lappend nets $out }
      }
    }
  }
  return $nets
}

# Port or instance that drives a pin, through buffers, inverters and clock gates
proc source_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[buffer_like $driver]} {
      set iterm [$driver findITerm A]
    } else {
      return [$driver getName]
    }
  }
  return ""
}

# Count the scan flops
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF|SDF)} $master] && ![string match SDFH* $master]} {
    lappend unscanned "[$inst getName] ($master)"
  }
}
puts "check_placement: [llength $scan_flops] scan flops, [llength $unscanned] other flops"
foreach line $unscanned { puts "  not scanned: $line" }

# Flops that feed a pin through at most three levels of logic
proc cone_flops {iterm {depth 3}} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  foreach candidate [$net getITerms] {
    if {![$candidate isOutputSignal]} continue
    set inst [$candidate getInst]
    if {[regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    } elseif {$depth > 0} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend found {*}[cone_flops $input [expr {$depth - 1}]] }
      }
    }
  }
  return [lsort -unique $found]
}

# Flops that a pin feeds through at most two levels of logic
proc fanout_flops {iterm {depth 2}} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  if {[llength [$net getBTerms]] > 0} { lappend found port }
  foreach candidate [$net getITerms] {
    if {![$candidate isInputSignal]} continue
    set inst [$candidate getInst]
    if {[regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} {
      if {[[$candidate getMTerm] getName] ne "SI"} { lappend found [$inst getName] }
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend found {*}[fanout_flops $output [expr {$depth - 1}]] }
      }
    } else {
      lappend found logic
    }
  }
  return [lsort -unique $found]
}

# Synchronizer first stages
# A flop fed from a flop of the other clock that feeds one flop of its own
# clock and nothing else.
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} {
    dict set clock_of [$inst getName] [source_of [$inst findITerm CLK]]
  }
}
set first_stages [dict create]
foreach inst $scan_flops {
  set name [$inst getName]
  set crossing 0
  foreach source [cone_flops [$inst findITerm D]] {
    if {[dict exists $clock_of $source] && [dict get $clock_of $source] ne [dict get $clock_of $name]} { set crossing 1 }
  }
  if {!$crossing} continue
  set next [fanout_flops [$inst findITerm QN]]
  set second [lindex $next 0]
  if {[llength $next] == 1 && [dict exists $clock_of $second] && [dict get $clock_of $second] eq [dict get $clock_of $name]} {
    dict set first_stages $name 1
  }
}
puts "check_placement: [dict size $first_stages] synchronizer first stages among the scan flops"
foreach name [dict keys $first_stages] { puts "  first stage: $name" }

# Follow each chain
set on_chain [dict create]
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    report chain:$chain 0 "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    continue
  }
  set net [$scan_in getNet]
  set flops {}
  set problem ""
  while {$problem eq ""} {
    set tree [buffer_tree $net]
    set next {}
    set reached_out 0
    foreach tree_net $tree {
      if {[lsearch -exact [$tree_net getBTerms] $scan_out] >= 0} { set reached_out 1 }
      foreach iterm [$tree_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { lappend next [$iterm getInst] }
      }
    }
    if {$reached_out && [llength $next] == 0} break
    if {[llength $next] != 1} {
      set problem "[llength $next] SI loads after [llength $flops] flops"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $on_chain [$flop getName]]} {
      set problem "[$flop getName] is reached twice"
      break
    }
    dict set on_chain [$flop getName] $chain
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set problem "[$flop getName] has no QN net"
    }
  }
  set clocks {}
  foreach flop $flops {
    set clock [source_of [$flop findITerm CLK]]
    if {$clock ni $clocks} { lappend clocks $clock }
  }
  set wanted [expr {$chain == 7 ? "cfg_clk" : "clk"}]
  if {$problem eq "" && $clocks ne [list $wanted]} {
    set problem "clocked by [join $clocks {, }], $wanted only required"
  }
  if {$problem eq "" && [dict exists $first_stages [[lindex $flops end] getName]]} {
    set problem "ends on [[lindex $flops end] getName], the first stage of a synchronizer"
  }
  incr chained [llength $flops]
  report chain:$chain [expr {$problem eq "" && [llength $flops] > 0}] \
    "[llength $flops] flops on $wanted[expr {$problem eq "" ? "" : ", $problem"}]"
}
report chain:coverage [expr {$chained == [llength $scan_flops]}] \
  "$chained of [llength $scan_flops] scan flops on a chain"

# Routing layers and reserved tracks
# No signal wire above M7. Every fourth track of M6 and M7, counted from the
# first track of the layer's grid, carries no shape of the block.
set max_level [[$tech findLayer M7] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_level} { incr high_wires }
  }
}
report routing:max_layer [expr {$high_wires == 0}] "$high_wires signal wire shapes above M7"

# Supply pins
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
  }
}
set supply_layers [lsort -unique $supply_pins]
report grid:pins [expr {$supply_layers eq "M9"}] "supply pins on [join $supply_layers {, }], M9 required"

# Boxes of a via on one layer, in database units
proc via_boxes {sbox layer} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} { set via [$sbox getTechVia] }
  set shapes [$via getBoxes]
  if {[llength $shapes] == 0} { error "via [$via getName] has no shapes to read" }
  lassign [$sbox getViaXY] x y
  set boxes {}
  foreach box $shapes {
    if {[$box getTechLayer] ne $layer} continue
    lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set reserved {}
  for {set index 0} {$index < [llength $tracks]} {incr index 4} { lappend reserved [lindex $tracks $index] }
  set half [expr {[$layer getWidth] / 2}]
  set hits 0
  set shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set boxes {}
        if {[$sbox isVia]} {
          set boxes [via_boxes $sbox $layer]
        } elseif {[$sbox getTechLayer] eq $layer} {
          lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        foreach box $boxes {
          incr shapes
          lassign $box bx0 by0 bx1 by1
          set low [expr {$horizontal ? $by0 : $bx0}]
          set high [expr {$horizontal ? $by1 : $bx1}]
          foreach track $reserved {
            if {$track + $half > $low && $track - $half < $high} { incr hits; break }
          }
        }
      }
    }
  }
  report grid:reserved_$layer_name [expr {$hits == 0 && $shapes > 0 && [llength $reserved] > 0}] \
    "$hits of $shapes supply shapes on $layer_name touch one of [llength $reserved] reserved tracks"

  # Signal wire segments, once the design is routed
  set signal_hits 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach shape [[$net getWire] getShapes] {
      if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
      set low [expr {$horizontal ? [$shape yMin] : [$shape xMin]}]
      set high [expr {$horizontal ? [$shape yMax] : [$shape xMax]}]
      foreach track $reserved {
        if {$track + $half > $low && $track - $half < $high} { incr signal_hits; break }
      }
    }
  }
  report routing:reserved_$layer_name [expr {$signal_hits == 0}] "$signal_hits signal wire segments on reserved $layer_name tracks"
}

stop
