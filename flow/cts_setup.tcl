# Clock tree setup

set flow_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]

# Pad the dense masters again
source $flow_dir/padding.tcl

# Estimate clock wires on the trunk layers
# The platform's clock wire is 51 ohm/um. The trunk and H-tree run on M6 and
# M7 at about 12.
set_wire_rc -clock -layers {M6 M7}

# Take the macro clock pins off the tree
# The tree builder gives macros a tree of their own that lands far from the
# flops, so the pins go back on the register tree after it is built.
set unhooked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {rclk wclk} {
    [$inst findITerm $pin_name] disconnect
    incr unhooked
  }
}
puts "Clock tree: $unhooked macro clock pins taken off the tree"


# Make each clock gate the last level of its branch
# Leaf clusters follow the tree builder's own sink clustering (20 sinks,
# 40 um).
source $flow_dir/clock_gates.tcl
clone_clock_gates $::env(CLOCK_GATE_CLUSTER_SIZE) $::env(CLOCK_GATE_CLUSTER_SPAN)
