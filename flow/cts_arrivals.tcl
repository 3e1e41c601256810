# Clock arrival measures

# Collect the late rising arrival of clk at each pin and corner
# The result is a dict of pin name, corner and arrival in ps.
proc clock_pin_arrivals {pins} {
  sta::find_timing
  set found [dict create]
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop} [$path tag] -> corner]} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      set name [get_full_name $pin]
      if {![dict exists $found $name $corner] || [dict get $found $name $corner] < $time} {
        dict set found $name $corner $time
      }
    }
    $paths finish
  }
  return $found
}

# Split the clock pins into flops and macros
# The macro Liberty clocks its registers on wclk only, so rclk is added by
# name.
proc clock_sink_pins {} {
  set flops {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![string match fakeregfile* [get_name [[$pin instance] cell]]]} {
      lappend flops $pin
    }
  }
  return [list $flops [get_pins -quiet {*/rclk */wclk}]]
}

# Summarize one set of arrivals at one corner
proc arrival_spread {arrivals corner} {
  set values {}
  dict for {pin corners} $arrivals {
    if {[dict exists $corners $corner]} {
      lappend values [dict get $corners $corner]
    }
  }
  if {![llength $values]} {
    return {0 0 0 0}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $high $mean]
}

# Find the port registers by their clock pins
# Every input path from the core ports ends at a port register or a clock
# gate, and every path to pred_* starts at a port register.
proc port_register_pins {} {
  set cells {}
  set inputs [get_ports {fetch_* hist_* resolve_* redirect_*}]
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend cells [get_full_name [[[$path_end vertex] pin] instance]]
  }
  # A path lists its pins from the end, so its start comes by property.
  foreach path_end [find_timing_paths -to [get_ports pred_*] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend cells [get_full_name [[get_property $path_end startpoint] instance]]
  }
  set pins {}
  foreach name [lsort -unique $cells] {
    foreach pin [get_pins -quiet $name/CLK] {
      if {![string match ICG* [get_name [[$pin instance] cell]]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Report insertion, skew, port registers and macro advance
proc report_clock_arrivals {title} {
  lassign [clock_sink_pins] flops macros
  set flop_arrivals [clock_pin_arrivals $flops]
  set macro_arrivals [clock_pin_arrivals $macros]
  set port_arrivals [clock_pin_arrivals [port_register_pins]]
  foreach corner {slow fast} {
    lassign [arrival_spread $flop_arrivals $corner] count low high mean
    lassign [arrival_spread $macro_arrivals $corner] macro_count macro_low macro_high macro_mean
    lassign [arrival_spread $port_arrivals $corner] port_count port_low port_high port_mean
    set insertion [expr {max($high, $macro_high)}]
    puts [format "%s %s: insertion %.0f ps, %d flops %.0f to %.0f ps (skew %.0f, mean %.0f)" \
      $title $corner $insertion $count $low $high [expr {$high - $low}] $mean]
    puts [format "%s %s: %d port register pins %+.0f to %+.0f ps from the mean" \
      $title $corner $port_count [expr {$port_low - $mean}] [expr {$port_high - $mean}]]
    puts [format "%s %s: %d macro clock pins %.0f to %.0f ps early" \
      $title $corner $macro_count [expr {$mean - $macro_high}] [expr {$mean - $macro_low}]]
  }
}
