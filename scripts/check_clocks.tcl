# Clock arrivals at one corner

set check_name [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] check_util.tcl]
set root [file dirname [file dirname [file normalize [info script]]]]

set insertion_limit 350.0
set skew_limit 80.0
set macro_advance_limit 40.0
set port_window 40.0
set port_inputs {fetch_* hist_* resolve_* redirect_*}
set port_outputs {pred_*}

# Pick the corner
set corners {slow SS fast FF}
if {![info exists ::env(CORNER)] || ![dict exists $corners $::env(CORNER)]} {
  check_abort "CORNER must be slow or fast"
}
set corner $::env(CORNER)
set check_name "check_clocks $corner"
set block [check_read_db]

# Read the corner's Liberty
# These are the files that the platform times with, and every threshold
# voltage is read, so a cell of any flavour finds its view.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get $corners $corner]
set libs {}
foreach vt {L R SL} {
  foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
    lappend libs $lib_dir/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_$date$suffix
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} { lappend libs $lib_dir/$macro.lib }
foreach lib $libs {
  if {![file readable $lib]} { check_abort "cannot read $lib" }
  read_liberty $lib
}

# Check that every logic master has a timing view
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
set missing {}
dict for {name master} $masters {
  if {[signal_pin_count $master] > 0 && [llength [get_lib_cells -quiet */$name]] == 0} { lappend missing $name }
}
if {[llength $missing] > 0} {
  check_abort "no Liberty for [llength $missing] masters[listed $missing]"
}

# Read the parasitics
# A placement estimate serves only to try the check before routing.
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "a placement estimate, not the routed design"
} else {
  set spef [check_input SPEF]
  if {[file mtime $spef] < [file mtime $::env(FINAL_ODB)]} {
    check_abort "$spef is older than $::env(FINAL_ODB)"
  }
  puts "$check_name: reading $spef"
  read_spef $spef
  set parasitics $spef
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $root/constraints/tarvos_itp_func.sdc
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1 || ![get_property $clock is_propagated]} {
  check_abort "clock clk is missing or not propagated after the SDC"
}
puts "$check_name: parasitics from $parasitics"

# Collect the sinks of clk
set flops [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} continue
  dict set flops [$inst getName] $pin
}
set macro_pins [dict create]
set macro_masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macro_masters [[$inst getMaster] getName] 1 }
}
set unclocked {}
foreach master [dict keys $macro_masters] {
  foreach macro [get_cells -quiet -filter "ref_name == $master" *] {
    set count 0
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      foreach arriving [get_property $pin clocks] {
        if {[get_name $arriving] eq "clk"} {
          dict set macro_pins [get_full_name $pin] $pin
          incr count
        }
      }
    }
    if {$count == 0} { lappend unclocked [get_full_name $macro] }
  }
}
puts "$check_name: [dict size $flops] flop and [dict size $macro_pins] macro clock pins on clk"
if {[dict size $flops] == 0 || [dict size $macro_pins] == 0 || [llength $unclocked] > 0} {
  check_abort "clk reaches [dict size $flops] flops and [dict size $macro_pins] macro clock pins, and misses [llength $unclocked] macros[listed $unclocked]"
}

# Read the late arrival of the rising edge at each sink
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    check_abort "no clock arrival at [get_full_name $pin] ('$time')"
  }
  return $time
}
set flop_times [dict map {name pin} $flops { arrival $pin }]
set macro_times [dict map {name pin} $macro_pins { arrival $pin }]

# Rank arrivals
proc extreme {times side} {
  set order [lsort -real -stride 2 -index 1 [expr {$side eq "max" ? "-decreasing" : "-increasing"}] $times]
  return [lrange $order 0 1]
}
set flop_values [dict values $flop_times]
set mean [expr {[tcl::mathop::+ {*}$flop_values] / [llength $flop_values]}]
lassign [extreme $flop_times max] latest_flop latest
lassign [extreme $flop_times min] earliest_flop earliest
lassign [extreme $macro_times max] latest_macro latest_macro_time
lassign [extreme $macro_times min] earliest_macro earliest_macro_time
puts [format "%s: flop arrival %.1f to %.1f ps, mean %.1f ps" $check_name $earliest $latest $mean]

# Check insertion delay and skew
set insertion [expr {max($latest, $latest_macro_time)}]
set insertion_pin [expr {$latest >= $latest_macro_time ? [get_full_name [dict get $flops $latest_flop]] : $latest_macro}]
check_result insertion_delay [expr {$insertion <= $insertion_limit}] \
  [format "%.1f ps at %s, at most %.0f ps allowed" $insertion $insertion_pin $insertion_limit]
check_result skew [expr {$latest - $earliest <= $skew_limit}] \
  [format "%.1f ps over %d flops (%s to %s), at most %.0f ps allowed" [expr {$latest - $earliest}] \
    [dict size $flops] $earliest_flop $latest_flop $skew_limit]

# Check the macro clock advance
set early [expr {$mean - $earliest_macro_time}]
set late [expr {$latest_macro_time - $mean}]
check_result macro_advance [expr {$early <= $macro_advance_limit && $late <= 0}] \
  [format "%d macro clock pins %.1f to %.1f ps before the mean (%s, %s), 0 to %.0f ps required" \
    [dict size $macro_pins] [expr {-$late}] $early $latest_macro $earliest_macro $macro_advance_limit]

# Find the flops on the port paths
# Follow nets through combinational cells, forward from inputs or backward
# from outputs, and stop at any register, clock gate or macro.
proc is_stop {inst} {
  global flops
  set master [$inst getMaster]
  return [expr {[dict exists $flops [$inst getName]] || [$master isBlock] || [regexp {^(ICG|DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]}]
}
proc port_flops {patterns direction} {
  global block flops
  set nets {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
  }
  set forward [expr {$direction eq "forward"}]
  set seen [dict create]
  set found [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_stop $inst]} {
        if {[dict exists $flops [$inst getName]] && [[$iterm getMTerm] getName] ni {SI SE}} { dict set found [$inst getName] 1 }
        continue
      }
      foreach next [$inst getITerms] {
        if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} { lappend nets [$next getNet] }
      }
    }
  }
  return [dict keys $found]
}

# Check the port registers against the mean
set capturing [port_flops $port_inputs forward]
set launching [port_flops $port_outputs backward]
set port_flops [lsort -unique [concat $capturing $launching]]
puts "$check_name: [llength $capturing] flops capture [join $port_inputs {, }], [llength $launching] drive [join $port_outputs {, }]"
if {[llength $capturing] == 0 || [llength $launching] == 0} {
  check_abort "found no port registers"
}
set spread 0.0
set worst_port ""
set outside {}
foreach name $port_flops {
  set offset [expr {[dict get $flop_times $name] - $mean}]
  if {abs($offset) > abs($spread)} {
    set spread $offset
    set worst_port $name
  }
  if {abs($offset) > $port_window} { lappend outside [format "%s %+.1f" $name $offset] }
}
check_result port_registers [expr {[llength $outside] == 0}] \
  [format "%d port flops, worst %+.1f ps from the mean at %s, %d beyond %.0f ps%s" [llength $port_flops] \
    $spread $worst_port [llength $outside] $port_window [listed $outside]]

check_done
