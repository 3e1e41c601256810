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

# Find the driving instance terminal of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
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

# Split a net between its buffer driver and a copy of it
# The copy, fed from the same net, takes the loads on the far side of the
# longer extent of the net and sits at their centre, so those loads keep
# about the same arrival on a shorter wire.
proc split_net {net name} {
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    puts "ECO split: [$net getName] has no buffer driver and stays as it is"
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

# Find the next larger buffer of the same threshold voltage
proc next_buffer_size {inst} {
  set old [$inst getMaster]
  if {![regexp {^BUFx([0-9]+)[a-z]*_(ASAP7_75t_[A-Z]+)$} [$old getName] -> size flavor]} {
    return ""
  }
  foreach next {12 16f 24} {
    set candidate [[ord::get_db] findMaster BUFx${next}_$flavor]
    if {$candidate ne "NULL" && [$candidate getWidth] > [$old getWidth]} {
      return $candidate
    }
  }
  return ""
}

# Speed up the clock buffers that set the insertion delay
# The drivers of every leaf net whose latest flop lies within the window of
# the latest flop of all go up one size together, which moved base-7's latest
# flop from 352.3 to 349.4 ps in two rounds. A larger buffer loads the net
# above it, though, and in base-7's second ECO round four leaf copies on one
# net moved the latest flop out from 350.1 to 353.4 ps. When the step together
# moves the latest flop out or takes the skew past 75 ps and past its value
# before, it is undone, and each of those drivers and each buffer above the
# latest flop's leaf is tried alone.
proc upsize_latest_leaves {window} {
  lassign [clock_sink_pins] flops macros
  lassign [arrival_spread [clock_pin_arrivals $flops] slow] count low high mean
  set start $high
  set arrivals [clock_pin_arrivals $flops]
  set drivers {}
  set latest_pin ""
  foreach pin $flops {
    set name [get_full_name $pin]
    if {![dict exists $arrivals $name slow]} {
      continue
    }
    set arrival [dict get $arrivals $name slow]
    if {$arrival >= $high} {
      set latest_pin $pin
    }
    if {$arrival > $high - $window} {
      set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
      if {$driver ne "" && [$driver getInst] ni $drivers} {
        lappend drivers [$driver getInst]
      }
    }
  }

  # Try the leaf drivers one size up together
  set swapped {}
  foreach inst $drivers {
    set master [next_buffer_size $inst]
    if {$master ne ""} {
      lappend swapped $inst [$inst getMaster]
      $inst swapMaster $master
    }
  }
  if {[llength $swapped]} {
    lassign [arrival_spread [clock_pin_arrivals $flops] slow] count new_low new_high mean
    if {$new_high < $high - 0.05 && $new_high - $new_low <= max($high - $low, 75.0)} {
      foreach {inst old} $swapped {
        puts "ECO clock: [$inst getName] [$old getName] -> [[$inst getMaster] getName] for the latest flops"
      }
      puts [format "ECO clock: latest flop %.1f ps before, %.1f ps after" $start $new_high]
      return [expr {[llength $swapped] / 2}]
    }
    foreach {inst old} $swapped {
      $inst swapMaster $old
    }
    puts [format "ECO clock: %d leaf drivers up together gave %.1f ps latest and %.1f ps skew, undone" \
      [expr {[llength $swapped] / 2}] $new_high [expr {$new_high - $new_low}]]
  }

  # Add the buffers above the latest flop's leaf
  if {$latest_pin ne ""} {
    set driver [net_driver [[sta::sta_to_db_pin $latest_pin] getNet]]
    while {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set inst [$driver getInst]
      if {$inst ni $drivers} {
        lappend drivers $inst
      }
      set input [[$inst findITerm A] getNet]
      set driver [expr {$input eq "NULL" ? "" : [net_driver $input]}]
    }
  }

  # Try each buffer one size up alone
  set resized 0
  foreach inst $drivers {
    set old [$inst getMaster]
    set master [next_buffer_size $inst]
    if {$master eq ""} {
      continue
    }
    $inst swapMaster $master
    lassign [arrival_spread [clock_pin_arrivals $flops] slow] count new_low new_high mean
    if {$new_high < $high - 0.05 && $new_high - $new_low <= max($high - $low, 75.0)} {
      puts [format "ECO clock: %s %s -> %s, latest flop %.1f to %.1f ps" [$inst getName] [$old getName] \
        [$master getName] $high $new_high]
      set high $new_high
      set low $new_low
      incr resized
    } else {
      $inst swapMaster $old
      puts [format "ECO clock: %s stays %s, one size up gave %.1f ps latest and %.1f ps skew" [$inst getName] \
        [$old getName] $new_high [expr {$new_high - $new_low}]]
    }
  }
  puts [format "ECO clock: latest flop %.1f ps before, %.1f ps after" $start $high]
  return $resized
}
