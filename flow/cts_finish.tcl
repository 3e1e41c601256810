# Clock tree finish

set flow_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]
source $flow_dir/cts_arrivals.tcl
set_propagated_clock [all_clocks]

# Add a clock buffer in front of some loads of a net
# By default it takes every input on the net. Buffers are made in
# the database, because insert_buffer fails once parasitics are estimated
# (EST-0104).
proc add_clock_buffer {net master_name x y name {loads all}} {
  set block [ord::get_db_block]
  if {$loads eq "all"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Drive the trunk from a root buffer at the clk pin
# The tree builder puts its root at the centre of the sinks, which leaves the
# modelled BUFx2 at the port driving the whole trunk wire.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
add_clock_buffer [[$block findBTerm clk] getNet] $::env(CLOCK_ROOT_CELL) \
  [expr {max([ord::dbu_to_microns [$pin_box xMin]], 3.0)}] 2.0 clock_root
estimate_parasitics -placement

# Delay the early leaf nets
# The tree builder balances gated branches only coarsely. A buffer goes in
# front of every leaf net whose flops all sit more than the window ahead of
# the latest flop, as long as none of them is pushed past it.
set window $::env(CLOCK_TRIM_WINDOW)
set step 25.0
set trimmed 0
for {set round 1} {$round <= 3} {incr round} {
  lassign [clock_sink_pins] flops macros
  set arrivals [clock_pin_arrivals $flops]
  lassign [arrival_spread $arrivals slow] count low high mean
  set leaf_nets [dict create]
  foreach pin $flops {
    set name [get_full_name $pin]
    if {![dict exists $arrivals $name slow]} {
      continue
    }
    set time [dict get $arrivals $name slow]
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaf_nets $net $time
  }
  set added 0
  dict for {net times} $leaf_nets {
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    if {$earliest >= $high - $window || $latest + $step > $high} {
      continue
    }
    set x 0
    set y 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        incr loads
      }
    }
    add_clock_buffer $net $::env(CLOCK_TRIM_CELL) [ord::dbu_to_microns [expr {$x / $loads}]] \
      [ord::dbu_to_microns [expr {$y / $loads}]] clock_trim_$trimmed
    incr trimmed
    incr added
  }
  puts [format "Clock tree: trim round %d, flops %.0f to %.0f ps, %d leaf nets delayed" $round $low $high $added]
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}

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

# Time every buffer output below the root
lassign [clock_sink_pins] flops macros
lassign [arrival_spread [clock_pin_arrivals $flops] slow] count low high mean
set taps {}
foreach net [lrange $free_nets 2 end] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/Y]
      lassign [$iterm getAvgXY] ok x y
      lappend taps [list $net $x $y [dict get [clock_pin_arrivals $pin] [get_full_name $pin] slow]]
    }
  }
}
puts [format "Clock tree: %d ungated buffer nets, flop mean %.0f ps at the slow corner" [llength $taps] $mean]

# Give each macro a clock buffer in front of its pin edge
# Both clock pins of a macro load 50 fF, which no leaf buffer can carry
# beside its flops.
set macro_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set rclk [$inst findITerm rclk]
  lassign [$rclk getAvgXY] ok mx my
  set box [$inst getBBox]
  set side [expr {abs($mx - [$box xMax]) < abs($mx - [$box xMin]) ? 1 : -1}]
  set tap [lindex $taps 0 0]
  set buffer [add_clock_buffer $tap $::env(CLOCK_MACRO_CELL) [ord::dbu_to_microns [expr {$mx + $side * 2000}]] \
    [ord::dbu_to_microns $my] clock_macro_[llength $macro_buffers] {}]
  set output [[$buffer findITerm Y] getNet]
  $rclk connect $output
  [$inst findITerm wclk] connect $output
  lappend macro_buffers [list $buffer $inst $mx $my]
}
estimate_parasitics -placement

# Feed each macro buffer from a tap that lands it ahead of the flops
# Of the eight nearest taps that can land the macro 0 to 40 ps before the
# flop mean, the one closest to 20 ps wins. A second pass settles the macros
# that share a tap.
foreach entry [concat $macro_buffers $macro_buffers] {
  lassign $entry buffer inst mx my
  set input [$buffer findITerm A]
  set pin [get_pins [$inst getName]/rclk]
  set key [get_full_name $pin]
  set ranked {}
  foreach tap $taps {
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

# Legalize the new buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_arrivals "Clock tree repaired"
report_worst_slack -max
report_worst_slack -min
report_tns
