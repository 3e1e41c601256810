# Core size

# Keep a core that DIE_AREA and CORE_AREA fix
if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
  puts "Core size: fixed by DIE_AREA $::env(DIE_AREA) and CORE_AREA $::env(CORE_AREA)"
  return
}

set block [ord::get_db_block]
set db [ord::get_db]

# Measure the netlist
# Each DFFHQN becomes an SDFH of the same drive after the floorplan, so its
# extra width is counted now.
set cell_area 0.0
set macro_area 0.0
set scan_extra 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set height [ord::dbu_to_microns [$master getHeight]]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * $height}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> size flavor]} {
    set twin [$db findMaster SDFH${size}_$flavor]
    if {$twin eq "NULL"} {
      utl::error FLW 901 "No scan twin for [$master getName]"
    }
    set extra [ord::dbu_to_microns [expr {[$twin getWidth] - [$master getWidth]}]]
    set scan_extra [expr {$scan_extra + $extra * $height}]
    incr flops
  }
}

# Size the core for the routed utilization
# AREA_GROWTH covers the buffers, resizing and clock tree that come between
# the scan netlist and routing. Macros do not grow.
set target $::env(CORE_UTILIZATION_TARGET)
set scan_area [expr {$cell_area + $scan_extra}]
set routed_area [expr {$scan_area * $::env(AREA_GROWTH)}]
set core_area [expr {($routed_area + $macro_area) / $target}]

# Snap to whole sites and an even number of rows
set row_pair 0.54
set site 0.054
set core_height [expr {ceil(sqrt($core_area / 1.5) / $row_pair) * $row_pair}]
set core_width [expr {ceil(1.5 * $core_height / $site) * $site}]

# Leave a margin for the pins
set margin $::env(CORE_MARGIN)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
  [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Core size: %d flops to scan, cells %.1f um2, %.1f um2 after scan, %.1f um2 routed estimate" \
  $flops $cell_area $scan_area $routed_area]
puts [format "Core size: macros %.1f um2, core %.2f x %.2f um for %.0f%% routed utilization" \
  $macro_area $core_width $core_height [expr {100 * $target}]]
