# Timing ECO on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
set eco_script [file normalize [info script]]
set flow_dir [file dirname $eco_script]
set role [expr {[env_var_exists_and_non_empty ECO_ROLE] ? $::env(ECO_ROLE) : "repair"}]
set database $::env(RESULTS_DIR)/$::env(ECO_DATABASE)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Run this script again in a session of its own
proc run_role {role settings} {
  puts "ECO: starting the $role session"
  set saved [array get ::env]
  foreach {name value} [concat [list ECO_ROLE $role] $settings] {
    set ::env($name) $value
  }
  set status [catch {
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $::eco_script >@ stdout 2>@ stderr
  } result]
  array unset ::env ECO_*
  array set ::env $saved
  if {$status} {
    error "ECO: the $role session failed: $result"
  }
}

# Choose the parasitics of each corner
# Sign-off's own are used only when they were extracted from this very
# database. Otherwise a separate session extracts with the flow's rules, so
# that the wires of this session stay exactly as they were read.
proc corner_parasitics {database} {
  if {[env_var_exists_and_non_empty ECO_SPEF_SLOW]} {
    return [list slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)]
  }
  set signoff $::env(ECO_SIGNOFF_DIR)
  if {[file exists $signoff/layout/final.odb] && [file exists $signoff/parasitics/SS.spef] &&
      [file exists $signoff/parasitics/FF.spef] && ![catch {exec cmp -s $signoff/layout/final.odb $database}]} {
    puts "ECO: sign-off's parasitics match the database"
    return [list slow $signoff/parasitics/SS.spef fast $signoff/parasitics/FF.spef]
  }
  set spef $::env(OBJECTS_DIR)/eco_source.spef
  run_role extract [list ECO_EXTRACT_SPEF $spef]
  return [list slow $spef fast $spef]
}

# Find the slack of one timing check in ps
# The name is a pin or a port, and an empty result means that no path of that
# kind ends there.
proc check_slack {name corner side} {
  set point [get_pins -quiet $name]
  if {![llength $point]} {
    set point [get_ports $name]
  }
  set path_end [lindex [find_timing_paths -to $point -path_delay $side -corner $corner] 0]
  if {$path_end eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path_end slack]]
}

proc report_slack {title} {
  foreach corner {slow fast} {
    puts [format "ECO %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $title $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# Record each instance's master, place and connections
proc placement_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
  }
  return $state
}

# List a master's pin shapes
proc pin_shapes {master_name} {
  set shapes {}
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [list [$mterm getName] [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Free the clock gates in shift mode
# The kit's ICG cells condition their clock arc on (ENA) + (!ENA * SE), which
# OpenSTA takes as false once SE is held at 1, so every gated register goes
# untimed in shift. The shift session reads copies without that condition.
if {$role eq "shift"} {
  set liberty_dir $::env(OBJECTS_DIR)/eco_liberty
  file mkdir $liberty_dir
  foreach corner $::env(CORNERS) {
    set key [string toupper $corner]_LIB_FILES
    set files {}
    foreach path $::env($key) {
      set channel [open $path rb]
      set text [read $channel]
      close $channel
      if {[file extension $path] eq ".gz"} {
        set text [zlib gunzip $text]
      }
      set pattern {(?n)^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";[ \t]*$}
      if {[regsub -all $pattern $text {} text]} {
        set path $liberty_dir/[file tail [file rootname [string map {.gz {}} $path]]].lib
        set channel [open $path wb]
        puts -nonewline $channel $text
        close $channel
      }
      lappend files $path
    }
    set ::env($key) $files
  }
}

# Read the libraries and the routed database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
set block [ord::get_db_block]

# Extract the parasitics with the flow's rules
if {$role eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_EXTRACT_SPEF)
  exit
}

# Annotate each corner
# The port budgets of the constraints count from the mean clock arrival, so
# the parasitics are read ahead of them.
set parasitics [corner_parasitics $database]
dict for {corner spef} $parasitics {
  read_spef -corner $corner $spef
}

# Read the constraints with the tree built
set ::clock_tree_built 1
if {$role eq "shift"} {
  read_sdc $::env(ECO_SHIFT_SDC)
} else {
  read_sdc $::env(TIMING_SDC_FILE)
}
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Keep the log readable
# The two clocks are bounded by set_max_delay across their crossings, and
# every path search warns that their periods have no common multiple.
suppress_message STA 1010

# Report the hold checks of scan shift below the margin
if {$role eq "shift"} {
  report_slack shift
  set rows {}
  foreach corner {slow fast} {
    set path_ends [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                     -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $path_ends {
      set pin [get_full_name [$path_end pin]]
      set slack [sta::time_sta_ui [$path_end slack]]
      lappend rows [list $corner $pin $slack]
      puts [format "ECO shift %s: %-60s %7.1f ps" $corner $pin $slack]
    }
    puts "ECO shift $corner: [llength $path_ends] hold checks below the margin of $hold_margin ps"
  }
  if {[env_var_exists_and_non_empty ECO_SHIFT_TABLE]} {
    set table [open $::env(ECO_SHIFT_TABLE) w]
    foreach row $rows {
      puts $table [join $row \t]
    }
    close $table
  }
  exit
}

report_slack before

# Time scan shift on the unchanged database
# The shift constraints can't be read over the flow's: both set port delays
# from a reference pin, which OpenSTA can't unset. Shift is timed in a
# session of its own, and its slack is carried along by the change in the
# same check here, which sees the same paths with scan_en and test_mode free.
set shift_table $::env(OBJECTS_DIR)/eco_shift_source.tsv
run_role shift [list ECO_DATABASE $::env(ECO_DATABASE) ECO_SHIFT_TABLE $shift_table \
  ECO_SPEF_SLOW [dict get $parasitics slow] ECO_SPEF_FAST [dict get $parasitics fast]]
set shift_slack [dict create]
set table [open $shift_table]
foreach line [split [string trim [read $table]] \n] {
  lassign [split $line \t] corner pin slack
  if {$pin ne ""} {
    dict set shift_slack $pin $corner $slack
  }
}
close $table
set flow_slack [dict create]
dict for {pin corners} $shift_slack {
  foreach corner {slow fast} {
    dict set flow_slack $pin $corner [check_slack $pin $corner min]
  }
}

# Predict the shift slack of one check from its change here
proc shift_slack_now {pin} {
  set worst ""
  dict for {corner slack} [dict get $::shift_slack $pin] {
    set before [dict get $::flow_slack $pin $corner]
    set now [check_slack $pin $corner min]
    if {$before eq "" || $now eq ""} {
      error "ECO: $pin has a shift hold check at $corner but none in the flow's constraints"
    }
    set predicted [expr {$slack + $now - $before}]
    if {$worst eq "" || $predicted < $worst} {
      set worst $predicted
    }
  }
  return $worst
}

# Take out the fill and open the global routes
# Edits before -start_incremental crash in the router's callbacks. The
# database keeps the platform's clock layers, so the route stage's layer
# ranges are set again, or rerouted clock nets leave M6 and M7.
remove_fillers
set_routing_layers -signal $::env(SIGNAL_ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
global_route -start_incremental

# Set every wire aside while the block is edited
# The incremental global route takes the wires off every net that an edit
# touches, a flavour swap's too, though its pins stand where they stood.
# Rerouted in detail, the four long nets of two swapped buffers kept 62
# violations through every iteration in base-17's first round.
set kept [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    $wire detach
    dict set kept [$net getName] $wire
  }
}
set_dont_use $::env(DONT_USE_CELLS)
set placement_before [placement_state $block]

# Repair setup at the slow corner
# The default moves are threshold swaps alone, which keep every footprint and
# so every wire. Sizing and pin swaps made the router take up whole nets
# again, and one of 32 loads came out 26 ps slower. Buffering fails outright
# here, since it rebuilds nets from global routes that no longer match them
# after detailed routing (RSZ-0074).
repair_timing -setup -setup_margin $setup_margin -sequence $::env(ECO_SETUP_MOVES) -verbose

# Repair slew on the clock leaves and data nets, pull in the latest flops and
# the port registers that lag the flop mean, and bring back the macros that
# leave their window
# Clock slew is judged at the typical corner, about 4% below the slow one.
source $flow_dir/cts_arrivals.tcl
source $flow_dir/clock_tune.tcl
source $flow_dir/eco_slew.tcl
for {set round 1} {$round <= 3} {incr round} {
  if {![split_slow_leaves $::env(ECO_CLOCK_SLEW)]} {
    break
  }
}
for {set round 1} {$round <= 2} {incr round} {
  if {![split_slow_nets $::env(ECO_SLEW)]} {
    break
  }
}
for {set round 1} {$round <= 2} {incr round} {
  lassign [arrival_spread [clock_pin_arrivals [lindex [clock_sink_pins] 0]] slow] count low high mean
  if {$high <= $::env(ECO_INSERTION) || ![upsize_latest_leaves 4]} {
    break
  }
}
pull_late_port_registers $::env(ECO_PORT_WINDOW) $::env(ECO_PORT_WINDOW) $::env(ECO_INSERTION) 75
settle_macro_flavours $::env(CLOCK_MACRO_ADVANCE) $::env(ECO_MACRO_GUARD) $::env(ECO_MACRO_CELLS)

# Delay each shift check short of the margin at its own pin
# Hold repair would buffer the reset and scan ports themselves, which delays
# every load of the port, the reset synchronizers' data inputs too.
set delay_count 0
dict for {pin corners} $shift_slack {
  set start [shift_slack_now $pin]
  set slack $start
  for {set cells 0} {$slack < $hold_margin && $cells < 8} {incr cells} {
    insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins [get_pins $pin] \
      -buffer_name eco_delay_$delay_count -net_name eco_delay_net_$delay_count
    incr delay_count
    set slack [shift_slack_now $pin]
  }
  set setup [check_slack $pin slow max]
  puts [format "ECO shift: %-60s %7.1f ps, %d delay cells, %7.1f ps, setup %s" $pin $start $cells $slack \
    [expr {$setup eq "" ? "unconstrained" : [format "%.1f ps" $setup]}]]
  if {$slack < $hold_margin} {
    error "ECO: $pin stays short of the hold margin in shift mode"
  }
  if {$setup ne "" && $setup < $setup_margin} {
    error "ECO: the delay cells at $pin leave setup short of the margin"
  }
}

# Repair the remaining hold at both corners
repair_timing -hold -hold_margin $hold_margin -verbose

# Sort the changes
set placement_after [placement_state $block]
set added {}
set resized {}
set rewired {}
set removed {}
set reroute {}
dict for {name entry} $placement_after {
  lassign $entry master location pins
  if {![dict exists $placement_before $name]} {
    lappend added $name
    lappend reroute {*}[dict values $pins]
    continue
  }
  lassign [dict get $placement_before $name] old_master old_location old_pins
  if {$master ne $old_master} {
    lappend resized $name
    if {[pin_shapes $master] ne [pin_shapes $old_master]} {
      lappend reroute {*}[dict values $pins]
    }
  }
  if {$pins ne $old_pins} {
    lappend rewired $name
    lappend reroute {*}[dict values $pins] {*}[dict values $old_pins]
  }
}
dict for {name entry} $placement_before {
  if {![dict exists $placement_after $name]} {
    lappend removed $name
    lappend reroute {*}[dict values [lindex $entry 2]]
  }
}

# Legalize the new and resized cells alone
# Every other placed cell is locked for the legalizer, and placed again after.
source $flow_dir/padding.tcl
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name ni $added && $name ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report the changes
set moved {}
foreach name [concat $added $resized] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set text [format "%s %s at %.3f %.3f um" $name [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  if {$name in $added} {
    puts "ECO added: $text"
    continue
  }
  lassign [dict get $placement_before $name] old_master old_location
  puts "ECO resized: $text, was $old_master"
  if {[list $x $y] ne $old_location} {
    lappend moved $name
    lappend reroute {*}[dict values [lindex [dict get $placement_after $name] 2]]
  }
}
foreach name $rewired {
  if {$name ni $added} {
    puts "ECO rewired: $name [lindex [dict get $placement_before $name] 2] -> [lindex [dict get $placement_after $name] 2]"
  }
}
foreach name $removed {
  puts "ECO removed: $name [lindex [dict get $placement_before $name] 0]"
}
puts [format "ECO: %d cells added, %d resized (%d moved), %d rewired, %d removed" \
  [llength $added] [llength $resized] [llength $moved] [llength $rewired] [llength $removed]]

# Route the changed nets globally, and put the wires back
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set lost 0
dict for {name wire} $kept {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    odb::dbWire_destroy $wire
    incr lost
  } else {
    $wire attach $net
  }
}
puts "ECO: wires of [dict size $kept] nets put back, $lost of removed nets dropped"

# Take the wires off every net whose pins changed or moved
set rerouted 0
foreach name [lsort -unique $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: wires of $rerouted nets taken off"

# Report the slack before detailed routing
# Unchanged nets keep their extracted parasitics, and changed ones are
# estimated from their global routes.
report_slack after
dict for {pin corners} $shift_slack {
  puts [format "ECO shift after: %-60s %7.1f ps" $pin [shift_slack_now $pin]]
}

# Route in detail, unless every net is still routed
if {$rerouted == 0 && [design_is_routed]} {
  puts "ECO: no wire changed, the routing of the source database stands"
} else {
  source $flow_dir/route_detail.tcl
  set arguments [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

  # Find the access points again
  # The database keeps the access points of the base route, and an unchanged
  # flop next to new cells lost its only one (DRT-1231 in the first try of
  # base-6's ECO).
  set access_arguments {}
  append_env_var access_arguments dbProcessNode -db_process_node 1
  append_env_var access_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access_arguments

  # Route, and take the wires off the nets of a pin without access, then again
  # The router can still stop on such a pin of an unchanged net. Its wires and
  # those of the other nets on the same cell are taken off, and the route is run
  # once more, up to three times.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable text [list detailed_route {*}$arguments]} message]} {
      break
    }
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      error "ECO: detailed routing stopped: $message"
    }
    set cleared 0
    foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      # The router prints the database's names, escapes and all.
      set inst [$block findInst [file dirname $pin_name]]
      if {$inst eq "NULL"} {
        error "ECO: no instance for $pin_name"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    if {!$cleared} {
      error "ECO: detailed routing stopped on DRT-1231 with no wire left to take off"
    }
    puts "ECO: routing attempt $attempt stopped on a pin without access, wires of $cleared nets taken off"
  }

  # Stop on any routing violation or open net
  set violations [drt::detailed_route_num_drvs]
  puts "ECO: $violations routing violations"
  if {$violations > 0} {
    error "ECO: detailed routing left $violations violations, see $::env(REPORTS_DIR)/6_0_eco_drc.rpt"
  }
}
if {![design_is_routed -verbose]} {
  error "ECO: the design has unrouted nets"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the result for the final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
