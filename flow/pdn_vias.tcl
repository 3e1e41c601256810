# M5 to M6 grid vias

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set via [$tech findVia VIA56]
set cut_offset [ord::microns_to_dbu 0.029]

# Collect a supply net's wires on one layer
proc supply_rects {net layer_name} {
  set rects {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $rects
}

# Drop two VIA56 cuts into every crossing of an M5 stripe and an M6 strap
# pdngen wants the via's enclosure inside the crossing, although both straps
# run on past it, and so builds none. Each cut's metal lies inside both
# straps.
set added 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set straps [supply_rects $net M6]
  foreach stripe [supply_rects $net M5] {
    lassign $stripe x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 > $x0 || $sx1 < $x1 || $sy0 < $y0 || $sy1 > $y1} {
        continue
      }
      set y [expr {($sy0 + $sy1) / 2}]
      foreach dx [list -$cut_offset $cut_offset] {
        odb::dbSBox_create $swire $via [expr {$x + $dx}] $y STRIPE
        incr added
      }
    }
  }
}
puts "Grid: $added VIA56 cuts join M5 stripes to M6 straps"
