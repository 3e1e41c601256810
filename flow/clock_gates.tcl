# Clock gate procedures

# Find the clock gates
# A clock gate is an ICG cell inside the project's clock gate wrapper, whose
# cell instance is named latch_gate. Gates are returned in name order.
proc clock_gate_insts {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ICGx} [[$inst getMaster] getName]] && [regexp {latch_gate(_[0-9]+)?$} [$inst getName]]} {
      lappend gates [list [$inst getName] $inst]
    }
  }
  set result {}
  foreach pair [lsort -index 0 $gates] {
    lappend result [lindex $pair 1]
  }
  return $result
}

# Split a gate's loads into clusters by location
# A cluster with more loads than max_count, or wider and taller together than
# max_span um, is cut in two at its median along its longer side, until every
# cluster fits. Each load is {name x y iterm}, with x and y in database units.
# Loads are ordered by place and then by name, so the result never depends on
# the order in which the database lists them.
proc split_load_cluster {loads max_count max_span} {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [ord::dbu_to_microns [expr {$width + $height}]]
  if {[llength $loads] < 2 || ([llength $loads] <= $max_count && $span <= $max_span)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set other [expr {3 - $axis}]
  set ordered [lsort -integer -index $axis [lsort -integer -index $other [lsort -index 0 $loads]]]
  set half [expr {[llength $ordered] / 2}]
  return [concat [split_load_cluster [lrange $ordered 0 [expr {$half - 1}]] $max_count $max_span] \
    [split_load_cluster [lrange $ordered $half end] $max_count $max_span]]
}

# Find the centre of a cluster of loads in database units
proc load_centre {loads} {
  set x 0
  set y 0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# Copy a clock gate for some of its loads
# The copy takes the gate's clock, enable and test enable, drives the loads
# given on a net of its own, and stands with its output pin at x, y (database
# units). Copies are named after the gate with the next free number.
proc copy_clock_gate {gate loads x y} {
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  regsub {_[0-9]+$} [$gate getName] {} base
  regsub {_[0-9]+$} [$output getName] {} net_base
  set index 1
  while {[$block findInst ${base}_$index] ne "NULL" || [$block findNet ${net_base}_$index] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block [$gate getMaster] ${base}_$index]
  set net [odb::dbNet_create $block ${net_base}_$index]
  $net setSigType CLOCK
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$copy findITerm GCLK] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  place_gate $copy $x $y
  return $copy
}

# Place a clock gate with its middle at x, y in database units
proc place_gate {gate x y} {
  set master [$gate getMaster]
  $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED
}

# Make each clock gate the last level of its branch
# Behind a gate, the tree builder built a tree of its own, whose first buffer
# sat beside the gate and whose next buffers sat beside that one, so that the
# nets between them, above the last buffer level, were only a few microns long
# and the detailed router ran them on M2 to M5. Here the loads of each gate are
# split into leaf clusters, and every cluster gets a copy of the gate at its
# centre, with the same clock, enable and test enable, which drives its flops
# directly. The original gate takes the first cluster. The tree builder then
# builds only the ungated trees, with the gates among their sinks.
proc clone_clock_gates {max_count max_span} {
  set gates 0
  set clones 0
  foreach gate [clock_gate_insts] {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y $iterm]
      }
    }
    if {![llength $loads]} {
      continue
    }
    incr gates
    set first 1
    foreach cluster [split_load_cluster $loads $max_count $max_span] {
      lassign [load_centre $cluster] x y
      if {$first} {
        place_gate $gate $x $y
        set first 0
      } else {
        set iterms {}
        foreach load $cluster {
          lappend iterms [lindex $load 3]
        }
        copy_clock_gate $gate $iterms $x $y
        incr clones
      }
    }
  }
  puts "Clock gates: $gates gates, $clones copies added for leaf clusters of up to $max_count flops and $max_span um"
  return $clones
}
