# Slew repairs for the timing ECO

# Collect the input pins on a net whose slew at the slow corner passes a limit
proc slow_loads {net limit} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] && [get_property $pin slew_max] > $limit} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Split the data nets whose far loads pass the slew limit
# Such a net is long rather than weak: a BUFx24 in place of its BUFx6f
# left 0.342 ns at FF after routing, so the net is shared with a copy of its
# driver instead. A driver that is not a buffer is reported and left for the
# check to show.
proc split_slow_nets {limit} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [llength [slow_loads $net $limit]]} {
      lappend nets $net
    }
  }
  return [split_nets $nets eco_slew_split]
}

# Split a net between its buffer or clock gate driver and a copy of it
# The copy, fed from the same nets, takes the loads on the far side of the
# longer extent of the net and sits at their centre, so those loads keep
# about the same arrival on a shorter wire.
proc split_net {net name} {
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
    puts "ECO split: [$net getName] has no buffer or gate driver and stays as it is"
    return 0
  }
  set inst [$driver getInst]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  lassign [$driver getAvgXY] ok driver_x driver_y
  set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
  set half [expr {[llength $sorted] / 2}]
  set middle [lindex $sorted $half $axis]
  if {$driver_position < $middle} {
    set far [lrange $sorted $half end]
  } else {
    set far [lrange $sorted 0 [expr {$half - 1}]]
  }
  set x 0
  set y 0
  set loads {}
  foreach sink $far {
    lassign $sink iterm sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
    lappend loads $iterm
  }
  set count [llength $loads]
  if {!$count} {
    puts "ECO split: [$net getName] has no load beyond its driver and stays as it is"
    return 0
  }
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    set copy [copy_clock_gate $inst $loads [expr {$x / $count}] [expr {$y / $count}]]
    puts "ECO split: [$net getName], $count of [llength $sinks] loads on gate copy [$copy getName]"
    return 1
  }
  set input_net [[$inst findITerm A] getNet]
  add_clock_buffer $input_net [[$inst getMaster] getName] [ord::dbu_to_microns [expr {$x / $count}]] \
    [ord::dbu_to_microns [expr {$y / $count}]] $name $loads
  puts "ECO split: [$net getName], $count of [llength $sinks] loads on $name"
  return 1
}

# Split each net of a list, naming the copies from the first free number
proc split_nets {nets prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set split 0
  foreach net $nets {
    if {[split_net $net ${prefix}_$index]} {
      incr index
      incr split
    }
  }
  return $split
}

# Split the clock leaf nets whose far sinks see too much slew
proc split_slow_leaves {limit} {
  set nets {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
  return [split_nets $nets eco_clock_split]
}
