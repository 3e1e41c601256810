# Global route preparation

set flow_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]

# Pad the dense masters and block the reserved tracks
source $flow_dir/route_setup.tcl

# Keep the clock tree above its leaves on M6 and M7
# The floorplan stored the platform's clock range (M4 up), and the global
# router reads its layers from the database.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

# Split the scan enable into a small tree
# The enable is held constant in functional mode, so no repair buffers it.
# As one net of 4,722 pins it stalled the antenna checker for over ten
# minutes, and in shift mode a BUFx2 would drive all of it.
set scan_enable [$block findNet scan_en]
set core [$block getCoreArea]
set columns 8
set rows 8
set groups [dict create]
foreach iterm [$scan_enable getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  set column [expr {min($columns - 1, $columns * ($x - [$core xMin]) / [$core dx])}]
  set row [expr {min($rows - 1, $rows * ($y - [$core yMin]) / [$core dy])}]
  dict lappend groups $column,$row $iterm
}
set index 0
dict for {cell iterms} $groups {
  set x 0
  set y 0
  set pins {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set count [llength $iterms]
  insert_buffer -buffer_cell $::env(SCAN_ENABLE_CELL) -net scan_en -load_pins $pins \
    -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
    -buffer_name scan_enable_$index
  incr index
}
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
insert_buffer -buffer_cell $::env(SCAN_ROOT_CELL) -net scan_en \
  -location [list 2.0 [ord::dbu_to_microns [$pin_box yMin]]] -buffer_name scan_enable_root
puts "Scan enable: $index buffers under one root buffer"

# Legalize the new buffers
detailed_placement
check_placement
