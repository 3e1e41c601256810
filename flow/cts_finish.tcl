# Clock tree finish

set flow_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]
source $flow_dir/cts_arrivals.tcl
set_propagated_clock [all_clocks]

source $flow_dir/clock_tune.tcl
source $flow_dir/hold_report.tcl

# Drive the trunk from a root buffer at the clk pin
# The tree builder puts its root at the centre of the sinks, which leaves the
# modelled BUFx2 at the port driving the whole trunk wire.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
add_clock_buffer [[$block findBTerm clk] getNet] $::env(CLOCK_ROOT_CELL) \
  [expr {max([ord::dbu_to_microns [$pin_box xMin]], 3.0)}] 2.0 clock_root
estimate_parasitics -placement

# Size each clock gate for its load
# The gates come from synthesis at x1, and each now drives its leaf cluster
# directly. The leaf wires run on M2 and M3, so their estimate uses those
# layers here. A swapped cell drops the estimated parasitics of its nets, so
# every gate over the limit goes up one size in a round, and the estimate is
# made again before the next round.
set_wire_rc -clock -layers {M2 M3}
estimate_parasitics -placement
set gate_slew $::env(CLOCK_GATE_SLEW)
set resized 0
for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  foreach gate [clock_gate_insts] {
    set master [next_buffer_size $gate]
    if {$master ne "" && [get_property [get_pins [$gate getName]/GCLK] slew_max] > $gate_slew} {
      $gate swapMaster $master
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  incr resized $changed
  estimate_parasitics -placement
}
puts "Clock tree: $resized clock gate size steps for $gate_slew ps of slew"
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement

# Split the widest leaf nets, then pull in the latest branches
split_slow_leaves $::env(CLOCK_LEAF_SLEW) 3 {estimate_parasitics -placement}
pull_late_branches $::env(CLOCK_INSERTION_TARGET) {estimate_parasitics -placement}

# Move the buffers above the last level apart from their loads, before the
# macros are fed from the tree
spread_short_trunk_nets $::env(CLOCK_TRUNK_MIN_SPAN) $::env(CLOCK_TRUNK_SPACING)
estimate_parasitics -placement

# Give each macro a clock buffer in front of its pin edge
# Both clock pins of a macro load 50 fF, which no leaf buffer can carry
# beside its flops. The buffer's input stays open until a tap is chosen, so
# that the flop arrivals are measured on the tree alone.
set macro_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set rclk [$inst findITerm rclk]
  lassign [$rclk getAvgXY] ok mx my
  set box [$inst getBBox]
  set side [expr {abs($mx - [$box xMax]) < abs($mx - [$box xMin]) ? 1 : -1}]
  set tap [[[$block findInst clock_root] findITerm Y] getNet]
  set buffer [add_clock_buffer $tap $::env(CLOCK_MACRO_CELL) [ord::dbu_to_microns [expr {$mx + $side * 2000}]] \
    [ord::dbu_to_microns $my] clock_macro_[llength $macro_buffers] {}]
  [$buffer findITerm A] disconnect
  set output [[$buffer findITerm Y] getNet]
  $rclk connect $output
  [$inst findITerm wclk] connect $output
  lappend macro_buffers [list $buffer $inst $mx $my]
}
estimate_parasitics -placement

# Feed the macro buffers from the register tree
# The first passes measure each tap without the wire to the macro buffer.
# The later ones time each trial connection on fresh parasitics and move only
# the macros that miss: first to the taps that the arrivals predict, then to
# the nearest tap of each level of the tree. In trial mf1 the predicted taps
# left five macros 4 to 9 ps early at SS and -1 to 4 ps at FF, since the
# prediction leaves out the wire to the new tap. A macro that no tap lands
# late enough gets a delay buffer.
feed_macro_buffers $::env(CLOCK_MACRO_ADVANCE) $::env(CLOCK_MACRO_GUARD)
estimate_parasitics -placement
feed_macro_buffers $::env(CLOCK_MACRO_ADVANCE) $::env(CLOCK_MACRO_GUARD) 1 {estimate_parasitics -placement} 100 predicted
feed_macro_buffers $::env(CLOCK_MACRO_ADVANCE) $::env(CLOCK_MACRO_GUARD) 1 {estimate_parasitics -placement} 100 levels
spread_short_trunk_nets $::env(CLOCK_TRUNK_MIN_SPAN) $::env(CLOCK_TRUNK_SPACING)
delay_early_macros $::env(CLOCK_MACRO_ADVANCE) $::env(CLOCK_MACRO_GUARD) {estimate_parasitics -placement}
split_slow_leaves $::env(CLOCK_LEAF_SLEW) 3 {estimate_parasitics -placement}

# Move the macro delay buffers apart from their macro buffers
spread_short_trunk_nets $::env(CLOCK_TRUNK_MIN_SPAN) $::env(CLOCK_TRUNK_SPACING)

# Read the constraints again with the tree built
# Port delays now count from the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
estimate_parasitics -placement
report_clock_arrivals "Clock tree built"

# Repair setup, then hold with delay cells
# The platform bars the HB delay cells for every use. Hold repair picks the
# cell with the most delay per area, and HB4xp67 gives 38 ps at FF for
# 0.102 um2 against 15 ps for 0.073 um2 of BUFx2, so they are freed for hold
# repair alone.
repair_timing_helper -setup
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing_helper -hold
set_dont_use $::env(DONT_USE_CELLS)
report_hold_buffers "Clock tree hold buffers"
report_hold_by_class "Clock tree hold"

# Legalize the new buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_arrivals "Clock tree repaired"
report_leaf_slew $::env(CLOCK_LEAF_SLEW) "Clock tree repaired"
report_worst_slack -max
report_worst_slack -min
report_tns

# Delay the leaf nets that routing leaves early
# The tree was balanced on placement estimates, in which every clock net has
# the trunk layers' resistance. Leaf nets route on M2 and M3, so gated
# branches with long leaf wires arrive later than estimated and the rest
# early. A trial global route times the tree for one more trim round here,
# because the route stage's repair stops on EST-0104 after edits in its own
# session. That repair then mends the hold paths that the trim moves.
source $flow_dir/route_prepare.tcl
global_route -congestion_iterations 30
estimate_parasitics -global_routing
report_clock_arrivals "Trial global route"

# Split the leaf nets that the route shows slow, and route again
# Leaf nets route on M2 and M3, and the placement estimate read the slowest
# of them up to 10 ps fast.
if {[split_slow_leaves $::env(CLOCK_LEAF_SLEW) 1 {}]} {
  detailed_placement
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  report_clock_arrivals "Trial global route after splits"
}
report_leaf_slew $::env(CLOCK_LEAF_SLEW) "Trial global route"

# Speed up the buffers above the latest flops
# The tree routed at 352 ps in base-7, 13 ps under the trial route's figure,
# and left the ECO to upsize leaf buffers on estimates that routing missed by
# up to 1.5 ps. Upsized here, the buffers are placed and routed with the rest.
# Done on placement estimates after the bypass, it took the latest flop from
# 341 to 339 ps, yet the tree as built came out at 351 ps with 80 ps of skew.
set ::clock_refresh {estimate_parasitics -global_routing}
for {set round 1} {$round <= 3} {incr round} {
  lassign [arrival_spread [clock_pin_arrivals [lindex [clock_sink_pins] 0]] slow] count low high mean
  if {$high <= $::env(CLOCK_ROUTE_INSERTION_TARGET) || ![upsize_latest_leaves 4]} {
    break
  }
}
pull_late_port_registers $::env(CLOCK_PORT_WINDOW) $::env(CLOCK_PORT_EARLY_LIMIT) $::env(CLOCK_ROUTE_INSERTION_TARGET) 75
report_clock_arrivals "Trial global route after upsizing"
spread_short_trunk_nets $::env(CLOCK_TRUNK_MIN_SPAN) $::env(CLOCK_TRUNK_SPACING)
detailed_placement
if {$::env(CLOCK_LOAD_GAP) > 0} {
  set close [separate_and_legalize_trunk_loads $::env(CLOCK_LOAD_GAP)]
  puts "Clock spread: $close pairs of loads of nets above the last level within $::env(CLOCK_LOAD_GAP) um after legalizing"
}
check_placement -verbose
