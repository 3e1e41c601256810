# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_height [expr {$core_top - $core_bottom}]

set site 0.054
set row 0.27
proc snap {value pitch origin} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Find the macros by master and sort them by instance path
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set table_macros [macros_of fakeregfile_128x64]
set ring_macros [macros_of fakeregfile_32x46]
if {[llength $table_macros] != 16 || [llength $ring_macros] != 5} {
  utl::error FLW 903 "Expected 16 table and 5 ring macros, found [llength $table_macros] and [llength $ring_macros]"
}

# Pair the table macros by the instance that holds both wrappers
set tables [dict create]
foreach name $table_macros {
  set path [split [string map {/ .} $name] .]
  dict lappend tables [join [lrange $path 0 end-2] .] $name
}
if {[dict size $tables] != 8} {
  utl::error FLW 904 "Table macros do not pair by parent instance: [dict keys $tables]"
}

set table_master [[ord::get_db] findMaster fakeregfile_128x64]
set ring_master [[ord::get_db] findMaster fakeregfile_32x46]
set table_width [ord::dbu_to_microns [$table_master getWidth]]
set table_height [ord::dbu_to_microns [$table_master getHeight]]
set ring_width [ord::dbu_to_microns [$ring_master getWidth]]
set ring_height [ord::dbu_to_microns [$ring_master getHeight]]

# Stack the checkpoint ring on the west edge
# MY turns the pins to the east. The stack starts at the north-west corner,
# so the south-west stays free for the register port and the synchronizers.
set y $core_top
foreach name $ring_macros {
  set y [snap [expr {$y - $ring_height}] $row $core_bottom]
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY
}

# Divide the table field into four columns
# The strip east of the ring holds the ring's logic, the register port and
# the synchronizers. Neighbouring tables stand back to back with a small gap
# for taps and routing.
set west_strip 14.0
set back_gap 3.0
set field_left [expr {$core_left + $ring_width + $west_strip}]
set slot [expr {($core_right - $field_left) / 4}]
set channel [expr {$slot - 2 * $table_width - $back_gap}]
if {$channel < 10.0} {
  utl::error FLW 905 "Table channel of [format %.1f $channel] um leaves no 5 um in front of each pin edge"
}

# Divide it into two rows around the centre band
set centre_band [expr {0.12 * $core_height}]
set outer_band [expr {($core_height - 2 * $table_height - $centre_band) / 2}]
set row_bottom [list [expr {$core_bottom + $outer_band + $table_height + $centre_band}] \
  [expr {$core_bottom + $outer_band}]]

# Place each table around its channel
# The left macro is mirrored (MY) and the right one is not (R0), so both pin
# edges face the channel.
set index 0
foreach key [lsort -dictionary [dict keys $tables]] {
  lassign [dict get $tables $key] left right
  set column [expr {$index % 4}]
  set y [snap [lindex $row_bottom [expr {$index / 4}]] $row $core_bottom]
  set x_left [expr {$field_left + $column * $slot + $back_gap / 2}]
  set x_right [expr {$x_left + $table_width + $channel}]
  place_macro -macro_name $left -location [list [snap $x_left $site $core_left] $y] -orientation MY
  place_macro -macro_name $right -location [list [snap $x_right $site $core_left] $y] -orientation R0
  puts [format "Macros: table %s at column %d, row %d, channel %.2f um" $key $column [expr {$index / 4}] $channel]
  incr index
}

# Fix the macros and keep a channel in front of every pin edge
# A soft blockage keeps global placement out of the 5 um in front of the pins
# and still lets later legalization put hold delay cells there.
set clear [ord::microns_to_dbu 5.0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set keepout [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $clear}] [$box yMax]]
  } else {
    set keepout [odb::dbBlockage_create $block [expr {[$box xMin] - $clear}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $keepout setSoft
}
