# Clock tree finish

set flow_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]
source $flow_dir/cts_arrivals.tcl
set_propagated_clock [all_clocks]

# Drive the trunk from a root buffer at the clk pin
# The tree builder puts its root at the centre of the sinks, which leaves the
# modelled BUFx2 at the port driving the whole trunk wire.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {max([ord::dbu_to_microns [$pin_box xMin]], 3.0)}]
insert_buffer -buffer_cell $::env(CLOCK_ROOT_CELL) -net clk -location [list $root_x 2.0] \
  -buffer_name clock_root -net_name clock_trunk

# Collect the ungated register tree
# Walk from the clk port through buffers only, so that no macro lands behind
# a clock gate.
set free_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend free_nets $net
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^BUF} [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# Locate every buffer output on it
set taps {}
foreach net [lrange $free_nets 2 end] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend taps [list $net $x $y]
    }
  }
}
# Give each macro a clock buffer in front of its pin edge
# Both clock pins of a macro load 50 fF, which no leaf buffer can carry
# beside its flops.
set macro_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set rclk [$inst findITerm rclk]
  set wclk [$inst findITerm wclk]
  lassign [$rclk getAvgXY] ok mx my
  set box [$inst getBBox]
  set side [expr {abs($mx - [$box xMax]) < abs($mx - [$box xMin]) ? 1 : -1}]
  set nearest [lindex [lsort -real -index 0 [lmap tap $taps {
    lassign $tap net x y
    list [expr {abs($x - $mx) + abs($y - $my)}] $net
  }]] 0 1]
  $rclk connect $nearest
  $wclk connect $nearest
  set name clock_macro_[llength $macro_buffers]
  insert_buffer -buffer_cell $::env(CLOCK_MACRO_CELL) -net [$nearest getName] \
    -load_pins [list [get_pins [$inst getName]/rclk] [get_pins [$inst getName]/wclk]] \
    -location [list [ord::dbu_to_microns [expr {$mx + $side * 2000}]] [ord::dbu_to_microns $my]] \
    -buffer_name $name -net_name ${name}_net
  foreach iterm [[$rclk getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend macro_buffers [list [$iterm getInst] $inst $mx $my]
    }
  }
}
estimate_parasitics -placement
lassign [clock_sink_pins] flops macros
lassign [arrival_spread [clock_pin_arrivals $flops] slow] count low high mean
puts [format "Clock tree: %d ungated buffer nets, flop mean %.0f ps at the slow corner" [llength $taps] $mean]

# Time every tap at its driver
set timed_taps {}
foreach tap $taps {
  lassign $tap net x y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set time [dict get [clock_pin_arrivals $pin] [get_full_name $pin] slow]
      lappend timed_taps [list $net $x $y $time]
    }
  }
}

# Feed each macro buffer from a tap that lands it ahead of the flops
# Of the eight nearest taps that can land the macro 0 to 40 ps before the
# flop mean, the one closest to 20 ps wins.
foreach entry $macro_buffers {
  lassign $entry buffer inst mx my
  set input [$buffer findITerm A]
  set pin [get_pins [$inst getName]/rclk]
  set key [get_full_name $pin]
  set ranked {}
  foreach tap $timed_taps {
    lassign $tap net x y time
    if {$time > $mean - 100 && $time < $mean - 15} {
      lappend ranked [list [expr {abs($x - $mx) + abs($y - $my)}] $net]
    }
  }
  set best ""
  set best_error 1e9
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
    set net [lindex $candidate 1]
    $input disconnect
    $input connect $net
    set advance [expr {$mean - [dict get [clock_pin_arrivals $pin] $key slow]}]
    set error [expr {$advance < 0 || $advance > 40 ? 1000 + abs($advance - 20) : abs($advance - 20)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
      set best_advance $advance
    }
  }
  $input disconnect
  $input connect $best
  puts [format "Clock tree: %s on %s, %.0f ps early" [$inst getName] [$best getName] $best_advance]
}

# Read the constraints again with the tree built
# Port delays now count from the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
estimate_parasitics -placement
report_clock_arrivals "Clock tree built"

# Repair setup and hold on the built tree
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_arrivals "Clock tree repaired"
report_worst_slack -max
report_worst_slack -min
report_tns
