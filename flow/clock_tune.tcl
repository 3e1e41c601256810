# Clock tuning procedures

source [file join [file dirname [file normalize [info script]]] clock_gates.tcl]

# Bring estimated parasitics up to date after a cell swap
# A swapped cell drops the estimated parasitics of its nets, which then time
# as bare pins: in trial gc_c, trial upsizes on the trial global route took
# the latest flop from 331 to 235 ps though each was undone. The clock tree
# stage sets the estimate to run here; parasitics read from SPEF, as in the
# ECO, stay through a swap.
if {![info exists ::clock_refresh]} {
  set ::clock_refresh {}
}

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

# Choose a trim buffer that can drive the whole leaf net
# A fixed BUFx4 in front of a leaf net 113 um wide gave 80 ps of slew at SS,
# so the trim copies the buffer that the tree builder sized for the net. A net
# that a clock gate drives gets the default trim cell.
proc trim_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[regexp {^BUF} [$master getName]]} {
        return [$master getName]
      }
    }
  }
  return $::env(CLOCK_TRIM_CELL)
}

# Delay the early leaf nets
# The tree builder balances gated branches only coarsely. A buffer goes in
# front of every leaf net whose flops all sit more than the window ahead of
# the latest flop, as long as none of them is pushed past it. The refresh
# command brings the parasitics up to date between rounds.
proc trim_early_leaves {window rounds refresh} {
  set step 25.0
  set trimmed 0
  set block [ord::get_db_block]
  while {[$block findInst clock_trim_$trimmed] ne "NULL"} {
    incr trimmed
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [clock_sink_pins] flops macros
    set arrivals [clock_pin_arrivals $flops]
    lassign [arrival_spread $arrivals slow] count low high mean
    set leaf_nets [dict create]
    foreach pin $flops {
      set name [get_full_name $pin]
      if {![dict exists $arrivals $name slow]} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend leaf_nets $net [dict get $arrivals $name slow]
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
      add_clock_buffer $net [trim_master $net] [ord::dbu_to_microns [expr {$x / $loads}]] \
        [ord::dbu_to_microns [expr {$y / $loads}]] clock_trim_$trimmed
      incr trimmed
      incr added
    }
    puts [format "Clock tree: trim round %d, flops %.0f to %.0f ps, %d leaf nets delayed" $round $low $high $added]
    if {!$added} {
      break
    }
    eval $refresh
  }
}

# List the buffer outputs of the ungated register tree with their arrivals
# Walk from the clk port through buffers only, so that no macro lands behind
# a clock gate. Macro and trim buffers are not taps. Each tap carries its
# level, the count of buffers from the clk port to it.
proc ungated_taps {} {
  set block [ord::get_db_block]
  set free_nets {}
  set pending [list [list [[$block findBTerm clk] getNet] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net level
    lappend free_nets $entry
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]
          && ![string match clock_macro_* [$inst getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$level + 1}]]
        }
      }
    }
  }
  set taps {}
  foreach entry [lrange $free_nets 2 end] {
    lassign $entry net level
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/Y]
        lassign [$iterm getAvgXY] ok x y
        lappend taps [list $net $x $y [dict get [clock_pin_arrivals $pin] [get_full_name $pin] slow] $level]
      }
    }
  }
  return $taps
}

# Choose the taps to try for a macro
# The nearest taps in the time window, and the nearest few of each level of
# the tree. With the clock gates as the last level, the nearest taps are leaf
# buffers that land a macro a few picoseconds early or late, and the taps one
# level up, which land it about 38 ps early and which a delay buffer mends,
# lay beyond the eight nearest for history.ring[3].bank.macro in base-12.
proc macro_tap_candidates {taps mx my mean nearest per_level} {
  set ranked {}
  foreach tap $taps {
    lassign $tap net x y time level
    if {$time > $mean - 100 && $time < $mean - 15} {
      lappend ranked [list [expr {abs($x - $mx) + abs($y - $my)}] $net $time $level]
    }
  }
  set ranked [lsort -real -index 0 $ranked]
  set candidates [lrange $ranked 0 [expr {$nearest - 1}]]
  set chosen [dict create]
  foreach candidate $candidates {
    dict set chosen [lindex $candidate 1] 1
  }
  set counts [dict create]
  foreach candidate $ranked {
    lassign $candidate distance net time level
    if {[dict exists $chosen $net] || ([dict exists $counts $level] && [dict get $counts $level] >= $per_level)} {
      continue
    }
    dict incr counts $level
    dict set chosen $net 1
    lappend candidates $candidate
  }
  return $candidates
}

# Feed each macro buffer from a tap that lands it ahead of the flops
# A buffer whose input is still open takes the first tap that fits. Of the
# candidate taps, the one that lands the macro closest to the target advance
# at both corners wins, and an advance within the guard of either end
# of the 0 to 40 ps window counts as a miss. The fast target and guard scale
# with the flop mean. A second pass settles the macros that share a tap. With
# keep_fitting set, a macro that already fits is left on its tap. The refresh
# command brings the parasitics up to date after each trial connection,
# because the wire from a tap to a macro buffer is missing from the estimate
# until then, and that made macros land up to 25 ps later than measured. A tap
# whose sinks pass the leaf slew limit counts as a miss too, because in base-6
# the macro buffers left four taps at 65 to 89 ps.
# An advance past the guard at the early end costs early_cost instead of 1000,
# so that the last pass can prefer a tap that lands a macro early, which a
# delay buffer then mends, to one that lands it late, which nothing mends.
# The choice names the candidates: the eight nearest taps and the two nearest
# of each level (nearest), the three of those whose arrival lands the macro
# best at SS (predicted), or the nearest tap of each level (levels).
proc macro_advance_error {advances targets guards {early_cost 1000}} {
  set error 0.0
  foreach advance $advances target $targets guard $guards {
    set error [expr {$error + abs($advance - $target)}]
    if {$advance < $guard} {
      set error [expr {$error + 1000 + 10 * ($guard - $advance)}]
    } elseif {$advance > 40 - $guard} {
      set error [expr {$error + $early_cost + 10 * ($advance - (40 - $guard))}]
    }
  }
  return $error
}

# Scale a slow-corner figure to the fast corner by the flop means
proc at_both_corners {value means} {
  lassign $means mean fast_mean
  return [list $value [expr {$value * $fast_mean / $mean}]]
}

# Find the mean flop arrival at SS and FF
proc flop_means {} {
  set arrivals [clock_pin_arrivals [lindex [clock_sink_pins] 0]]
  set means {}
  foreach corner {slow fast} {
    lassign [arrival_spread $arrivals $corner] count low high mean
    lappend means $mean
  }
  return $means
}

# Find the worst slew at the sinks of a tap net
proc tap_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin]} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}

proc macro_advances {pin means} {
  set key [get_full_name $pin]
  set arrivals [clock_pin_arrivals $pin]
  set advances {}
  foreach corner {slow fast} mean $means {
    lappend advances [expr {$mean - [dict get $arrivals $key $corner]}]
  }
  return $advances
}

proc feed_macro_buffers {target guard {keep_fitting 0} {refresh {}} {early_cost 1000} {choice nearest}} {
  set block [ord::get_db_block]
  set means [flop_means]
  lassign $means mean fast_mean
  set targets [at_both_corners $target $means]
  set guards [at_both_corners $guard $means]
  set taps [ungated_taps]
  puts [format "Clock tree: %d ungated buffer nets, flop mean %.0f / %.0f ps, macro targets %.0f / %.0f ps" \
    [llength $taps] $mean $fast_mean {*}$targets]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match clock_macro_* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  set moved 0
  foreach buffer [concat $buffers $buffers] {
    set input [$buffer findITerm A]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro [$iterm getInst]
      }
    }
    set pin [get_pins [$macro getName]/rclk]
    lassign [[$macro findITerm rclk] getAvgXY] ok mx my
    set best [$input getNet]
    set best_advances {}
    set best_error 1e9
    if {$best ne "NULL"} {
      set best_advances [macro_advances $pin $means]
      set best_error [macro_advance_error $best_advances $targets $guards $early_cost]
      if {[tap_slew $best] > $::env(CLOCK_LEAF_SLEW)} {
        set best_error [expr {$best_error + 1000}]
      }
      if {$keep_fitting && $best_error < 1000} {
        continue
      }
    }
    if {$choice eq "levels"} {
      set candidates [macro_tap_candidates $taps $mx $my $mean 0 1]
    } else {
      set candidates [macro_tap_candidates $taps $mx $my $mean 8 2]
    }

    # With fresh parasitics for each trial, try only the three taps whose
    # arrival, plus the buffer's delay on its present tap, lands the macro
    # best at SS. Each trial costs a full estimate.
    if {$choice eq "predicted" && $best ne "NULL"} {
      set input_pin [get_pins [$buffer getName]/A]
      set input_time [dict get [clock_pin_arrivals $input_pin] [get_full_name $input_pin] slow]
      set delay [expr {$mean - [lindex $best_advances 0] - $input_time}]
      set predicted {}
      foreach candidate $candidates {
        set advance [expr {$mean - [lindex $candidate 2] - $delay}]
        lappend predicted [list [macro_advance_error [list $advance] [list $target] [list $guard] $early_cost] \
          {*}$candidate]
      }
      set candidates {}
      foreach candidate [lrange [lsort -real -index 0 $predicted] 0 2] {
        lappend candidates [lrange $candidate 1 end]
      }
    }
    set start $best
    foreach candidate $candidates {
      set net [lindex $candidate 1]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      eval $refresh
      set advances [macro_advances $pin $means]
      set error [macro_advance_error $advances $targets $guards $early_cost]
      if {[tap_slew $net] > $::env(CLOCK_LEAF_SLEW)} {
        set error [expr {$error + 1000}]
      }
      if {$error < $best_error} {
        set best $net
        set best_error $error
        set best_advances $advances
      }
    }
    if {$best eq "NULL"} {
      utl::error FLW 911 "No clock tap lands [$macro getName] ahead of the flops"
    }
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $best
    eval $refresh
    if {$best ne $start} {
      incr moved
    }
    puts [format "Clock tree: %s on %s, %.0f / %.0f ps early" [$macro getName] [$best getName] {*}$best_advances]
  }
  puts "Clock tree: $moved macro buffer feeds changed"
}

# Walk a clock net down to its flop clock pins
proc clock_subtree_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Take out the delay buffers that hold back the latest flops
# The tree builder balances gated branches with chains of delay buffers, and
# its estimate left some branches 40 to 80 ps behind the rest. Walking up from
# the latest flop, the first delay buffer whose removal keeps every flop below
# it at or after the earliest flop of the tree is bypassed, until the latest
# flop meets the target. The refresh command brings the parasitics up to date.
proc pull_late_branches {target refresh} {
  set block [ord::get_db_block]
  set removed 0
  set kept {}
  for {set round 1} {$round <= 60} {incr round} {
    lassign [clock_sink_pins] flops macros
    set arrivals [clock_pin_arrivals $flops]
    lassign [arrival_spread $arrivals slow] count low high mean
    if {$high <= $target} {
      break
    }
    set latest ""
    dict for {name corners} $arrivals {
      if {[dict get $corners slow] >= $high} {
        set latest $name
      }
    }
    set net [[sta::sta_to_db_pin [get_pins $latest]] getNet]
    set chosen ""
    while {$chosen eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
        break
      }
      if {[string match delaybuf_* [$driver getName]] && [$driver getName] ni $kept} {
        set input_pin [get_pins [$driver getName]/A]
        set output_pin [get_pins [$driver getName]/Y]
        set times [clock_pin_arrivals [list $input_pin $output_pin]]
        set delay [expr {[dict get $times [get_full_name $output_pin] slow] - [dict get $times [get_full_name $input_pin] slow]}]
        set below [clock_pin_arrivals [clock_subtree_pins $net]]
        lassign [arrival_spread $below slow] below_count below_low
        if {$below_low - $delay >= $low} {
          set chosen $driver
          break
        }
      }
      set input_name [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set net [[$driver findITerm $input_name] getNet]
    }
    if {$chosen eq ""} {
      puts [format "Clock tree: latest flop %.0f ps, no delay buffer above %s can go" $high $latest]
      break
    }

    # Move the loads up and keep the move only if their slew stays in the limit
    # A delay buffer often sits next to its loads, far from the buffer that
    # feeds it, and a bypass left leaf wires of 45 um at 80 ps in base-6.
    set input [[$chosen findITerm A] getNet]
    set output [[$chosen findITerm Y] getNet]
    set moved {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $chosen} {
        $iterm disconnect
        $iterm connect $input
        lappend moved $iterm
      }
    }
    eval $refresh
    set slew [tap_slew $input]
    if {$slew > $::env(CLOCK_LEAF_SLEW)} {
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
      }
      lappend kept [$chosen getName]

      # Feed the delay buffer from one level higher instead
      # It stays beside its loads and skips the buffer in front of it, which
      # must be a plain buffer so that no clock gate is passed.
      set feeder ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set feeder [$iterm getInst]
        }
      }
      set lifted 0
      if {$feeder ne "" && [regexp {^BUF} [[$feeder getMaster] getName]] && [$feeder getName] ne "clock_root"} {
        set upper [[$feeder findITerm A] getNet]
        set gain [expr {[dict get [clock_pin_arrivals [get_pins [$chosen getName]/A]] [get_full_name [get_pins [$chosen getName]/A]] slow] \
          - [dict get [clock_pin_arrivals [get_pins [$feeder getName]/A]] [get_full_name [get_pins [$feeder getName]/A]] slow]}]
        set below [clock_pin_arrivals [clock_subtree_pins $output]]
        lassign [arrival_spread $below slow] below_count below_low
        if {$below_low - $gain >= $low} {
          [$chosen findITerm A] disconnect
          [$chosen findITerm A] connect $upper
          eval $refresh
          if {[tap_slew $upper] <= $::env(CLOCK_LEAF_SLEW)} {
            set lifted 1
          } else {
            [$chosen findITerm A] disconnect
            [$chosen findITerm A] connect $input
          }
        }
      }
      if {!$lifted} {
        eval $refresh
      }
      puts [format "Clock tree: %s kept, its bypass gives %.0f ps of slew, %s" [$chosen getName] $slew \
        [expr {$lifted ? "fed from [$feeder getName]'s input" : "not lifted"}]]
      if {$lifted} {
        incr removed
      }
      continue
    }
    puts [format "Clock tree: %s bypassed, latest flop %.0f ps" [$chosen getName] $high]
    odb::dbInst_destroy $chosen
    odb::dbNet_destroy $output
    incr removed
  }
  lassign [arrival_spread [clock_pin_arrivals [lindex [clock_sink_pins] 0]] slow] count low high mean
  puts [format "Clock tree: %d delay buffers bypassed or lifted, flops %.0f to %.0f ps" $removed $low $high]
}

# Delay the macros that still land too early
# A macro that lands within the guard of the early end, or beyond it, on its
# best tap gets a slower macro buffer or a delay buffer in front of it. Each
# flavour of CLOCK_MACRO_SLOW_CELLS is tried in place of the macro buffer,
# and each cell of CLOCK_MACRO_DELAY_CELLS in front of it where the spread
# places it, timed on fresh parasitics; the one whose advances at both
# corners come nearest the targets, counting the guards as the feed does,
# stays, if it does better than none. In trial gc_c a BUFx4 moved five macros
# from about 35 / 18 ps early to 6 to 11 / 0 to 3 ps, past the guard at the
# other end, so smaller steps are offered too. In trial mf2 the smallest
# delay buffer still took a macro from 36 / 19 to 13 / 3 ps early: a buffer
# in front costs about 23 ps at SS and 16 at FF, where the advance at FF is
# about half that at SS. A slower flavour of the macro buffer costs more at
# SS than at FF, which is the step these macros need.
proc try_macro_delay {inst kind cell pin means refresh} {
  set original [$inst getMaster]
  if {$kind eq "flavour"} {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    eval $refresh
    set advances [macro_advances $pin $means]
    $inst swapMaster $original
    return $advances
  }
  lassign [[$inst findITerm A] getAvgXY] ok x y
  set buffer [add_clock_buffer [[$inst findITerm A] getNet] $cell \
    [expr {[ord::dbu_to_microns $x] - 1.0}] [ord::dbu_to_microns $y] [$inst getName]_delay [list [$inst findITerm A]]]
  spread_short_trunk_nets $::env(CLOCK_TRUNK_MIN_SPAN) $::env(CLOCK_TRUNK_SPACING)
  eval $refresh
  set advances [macro_advances $pin $means]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return $advances
}

proc delay_early_macros {target guard refresh} {
  set block [ord::get_db_block]
  set means [flop_means]
  set targets [at_both_corners $target $means]
  set guards [at_both_corners $guard $means]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_macro_[0-9]+$} [$inst getName]]} {
      lappend buffers $inst
    }
  }
  set options {}
  foreach cell $::env(CLOCK_MACRO_SLOW_CELLS) {
    lappend options [list flavour $cell]
  }
  foreach cell $::env(CLOCK_MACRO_DELAY_CELLS) {
    lappend options [list buffer $cell]
  }
  set delayed 0
  foreach inst $buffers {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro [$iterm getInst]
      }
    }
    set pin [get_pins [$macro getName]/rclk]
    lassign [macro_advances $pin $means] slow_advance fast_advance
    if {$slow_advance <= 40 - [lindex $guards 0] && $fast_advance <= 40 - [lindex $guards 1]} {
      continue
    }
    set best_error [macro_advance_error [list $slow_advance $fast_advance] $targets $guards]
    set best_option ""
    set best_advances [list $slow_advance $fast_advance]
    foreach option $options {
      set advances [try_macro_delay $inst {*}$option $pin $means $refresh]
      set error [macro_advance_error $advances $targets $guards]
      if {$error < $best_error} {
        lassign [list $error $option $advances] best_error best_option best_advances
      }
    }
    if {$best_option eq ""} {
      eval $refresh
      puts [format "Clock tree: %s stays %.0f / %.0f ps early, no slower macro buffer or delay buffer does better" \
        [$macro getName] $slow_advance $fast_advance]
      continue
    }
    lassign $best_option kind cell
    if {$kind eq "flavour"} {
      $inst swapMaster [[ord::get_db] findMaster $cell]
    } else {
      lassign [[$inst findITerm A] getAvgXY] ok x y
      add_clock_buffer [[$inst findITerm A] getNet] $cell [expr {[ord::dbu_to_microns $x] - 1.0}] \
        [ord::dbu_to_microns $y] [$inst getName]_delay [list [$inst findITerm A]]
      spread_short_trunk_nets $::env(CLOCK_TRUNK_MIN_SPAN) $::env(CLOCK_TRUNK_SPACING)
    }
    eval $refresh
    incr delayed
    puts [format "Clock tree: %s delayed by a %s %s from %.0f / %.0f to %.0f / %.0f ps early" \
      [$macro getName] $cell [expr {$kind eq "flavour" ? "macro buffer" : "in front"}] \
      $slow_advance $fast_advance {*}$best_advances]
  }
  puts "Clock tree: $delayed macro buffers delayed"
}

# Bring the macros back into their window by the macro buffers' flavour
# For the ECO on the routed tree, whose parasitics stay through a swap. A
# flavour swap keeps the cell's footprint and so every wire. Each macro whose
# clock pins land within the guard of either end of the 0 to 40 ps window at
# SS or FF tries each cell of the list in place of the buffers that drive
# its two clock pins, all at once, and keeps the one that lands both pins
# nearest the targets, if any does better. A slow leaf split can give one pin
# a copy of the macro buffer (in base-15, rclk of history.ring[0] and [1]
# lies on clock_split_7 and clock_split_8, wclk on the macro buffer), so the
# drivers are found from the pins. In base-15 the port register step of the
# trial global route sped up the register tree above the macro taps, and
# took the earliest macro from 35 to 45 ps early.
proc macro_clock_error {macro means targets guards} {
  set error 0.0
  set advances {}
  foreach pin_name {rclk wclk} {
    set pin_advances [macro_advances [get_pins [$macro getName]/$pin_name] $means]
    set error [expr {$error + [macro_advance_error $pin_advances $targets $guards]}]
    lappend advances {*}$pin_advances
  }
  return [list $error $advances]
}

proc settle_macro_flavours {target guard cells} {
  set block [ord::get_db_block]
  set means [flop_means]
  set targets [at_both_corners $target $means]
  set guards [at_both_corners $guard $means]
  set masters {}
  foreach cell $cells {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "settle_macro_flavours: no master $cell"
    }
    lappend masters $master
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getName] $inst]
    }
  }
  set swapped 0
  foreach pair [lsort -index 0 -dictionary $macros] {
    set macro [lindex $pair 1]
    lassign [macro_clock_error $macro $means $targets $guards] best_error start
    if {$best_error < 1000} {
      continue
    }
    set drivers {}
    foreach pin_name {rclk wclk} {
      set term [net_driver [[$macro findITerm $pin_name] getNet]]
      set driver [expr {$term eq "" ? "" : [$term getInst]}]
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        error "settle_macro_flavours: [$macro getName]/$pin_name is not driven by a buffer"
      }
      if {$driver ni $drivers} {
        lappend drivers $driver
      }
    }
    set originals {}
    foreach driver $drivers {
      lappend originals [$driver getMaster]
    }
    set best ""
    set best_advances $start
    foreach master $masters {
      foreach driver $drivers {
        $driver swapMaster $master
      }
      lassign [macro_clock_error $macro $means $targets $guards] error advances
      if {$error < $best_error} {
        lassign [list $error $master $advances] best_error best best_advances
      }
    }
    set names {}
    foreach driver $drivers original $originals {
      $driver swapMaster [expr {$best eq "" ? $original : $best}]
      lappend names "[$driver getName] [$original getName]"
    }
    if {$best ne ""} {
      incr swapped
    }
    puts [format "Clock macro: %s (%s) -> %s, rclk %.1f / %.1f and wclk %.1f / %.1f ps early, then %.1f / %.1f and %.1f / %.1f" \
      [$macro getName] [join $names ", "] [expr {$best eq "" ? "unchanged" : [$best getName]}] {*}$start {*}$best_advances]
  }
  puts "Clock macro: $swapped macros moved by their buffers' flavour"
  return $swapped
}

# Find the flop clock pins over a slew limit at SS, by leaf net
# Returns the worst slew and a dictionary from net to its slow pins.
proc slow_leaf_loads {limit} {
  set slow [dict create]
  set worst 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend slow [$iterm getNet] $iterm
    }
  }
  return [list $worst $slow]
}

# Report the flop clock slew against a limit
proc report_leaf_slew {limit label} {
  lassign [slow_leaf_loads $limit] worst slow
  set pins 0
  dict for {net loads} $slow {
    incr pins [llength $loads]
  }
  puts [format "%s: worst flop clock slew %.1f ps at SS, %d pins on %d leaf nets over %.0f ps" \
    $label $worst $pins [dict size $slow] $limit]
}

# Split the leaf nets whose far flops see too much slew
# The tree builder gathers scattered flops of the ungated tree into leaf nets
# up to 90 um across. In run base-6 four of them, each driven by a BUFx12
# from one end, gave 72 to 88 ps at SS on placement estimates and 75 to
# 103 ps routed, where sign-off allows 60 ps at TT, and the ECO's splits after
# routing then moved the tree. Here a copy of the driver, fed from the same
# net so that the level count stays, takes the slow flops at their centre, and
# the later trims rebalance the arrivals. A driver whose loads are all slow
# moves to them instead, since a driver left without loads stops the
# detailed router (DRT-0222). A copy whose own flops are still too far apart
# is split in the next round. The refresh command brings the
# parasitics up to date between rounds.
proc split_slow_leaves {limit rounds refresh} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst clock_split_$index] ne "NULL"} {
    incr index
  }
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [slow_leaf_loads $limit] worst slow
    set added 0
    dict for {net loads} $slow {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
        puts "Clock tree: [$net getName] has [llength $loads] slow flops and no buffer or gate driver, and stays as it is"
        continue
      }
      set gate [regexp {^ICG} [[$driver getMaster] getName]]
      set x 0
      set y 0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] ok load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      set count [llength $loads]
      set inputs 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr inputs
        }
      }
      if {$count == $inputs && $gate && $count >= 2} {
        # A gate already stands at its flops' centre, so its far half gets
        # a copy of the gate
        set located {}
        foreach iterm $loads {
          lassign [$iterm getAvgXY] ok load_x load_y
          lappend located [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $load_x $load_y $iterm]
        }
        lassign [split_load_cluster $located [expr {($count + 1) / 2}] 1e6] near far
        set iterms {}
        foreach load $far {
          lappend iterms [lindex $load 3]
        }
        place_gate $driver {*}[load_centre $near]
        set copy [copy_clock_gate $driver $iterms {*}[load_centre $far]]
        puts "Clock tree: [$net getName], all $count flops over [format %.0f $limit] ps, [llength $iterms] of them on gate copy [$copy getName]"
      } elseif {$count == $inputs} {
        $driver setLocation [expr {$x / $count}] [expr {$y / $count}]
        puts "Clock tree: [$net getName], all $count loads over [format %.0f $limit] ps, [$driver getName] moved to them"
      } elseif {$gate} {
        set copy [copy_clock_gate $driver $loads [expr {$x / $count}] [expr {$y / $count}]]
        puts "Clock tree: [$net getName], $count flops over [format %.0f $limit] ps on gate copy [$copy getName]"
      } else {
        add_clock_buffer [[$driver findITerm A] getNet] [[$driver getMaster] getName] \
          [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]] \
          clock_split_$index $loads
        puts "Clock tree: [$net getName], $count flops over [format %.0f $limit] ps on clock_split_$index"
        incr index
      }
      incr added
      incr total
    }
    puts [format "Clock tree: split round %d, worst flop clock slew %.1f ps at SS, %d leaf nets split" \
      $round $worst $added]
    if {!$added} {
      break
    }
    eval $refresh
  }
  return $total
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

# List the buffers and clock gates above a clock pin, from its leaf driver
# up to the root buffer
proc buffers_above {pin} {
  set buffers {}
  set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
  while {$driver ne "" && [regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
    set inst [$driver getInst]
    lappend buffers $inst
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set driver [expr {[$input getNet] eq "NULL" ? "" : [net_driver [$input getNet]]}]
  }
  return $buffers
}

# Find the next larger buffer or clock gate of the same threshold voltage
proc next_buffer_size {inst} {
  set old [$inst getMaster]
  if {[regexp {^ICGx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$old getName] -> size flavor]} {
    set next [expr {$size + 1}]
    set candidate [[ord::get_db] findMaster ICGx${next}_$flavor]
    return [expr {$size < 5 && $candidate ne "NULL" ? $candidate : ""}]
  }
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
# The clock tree stage and the ECO both use this. The drivers of every leaf net whose latest flop lies within the window of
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
    eval $::clock_refresh
    lassign [arrival_spread [clock_pin_arrivals $flops] slow] count new_low new_high mean
    if {$new_high < $high - 0.05 && $new_high - $new_low <= max($high - $low, 75.0)} {
      foreach {inst old} $swapped {
        puts "Clock upsize: [$inst getName] [$old getName] -> [[$inst getMaster] getName] for the latest flops"
      }
      puts [format "Clock upsize: latest flop %.1f ps before, %.1f ps after" $start $new_high]
      return [expr {[llength $swapped] / 2}]
    }
    foreach {inst old} $swapped {
      $inst swapMaster $old
    }
    eval $::clock_refresh
    puts [format "Clock upsize: %d leaf drivers up together gave %.1f ps latest and %.1f ps skew, undone" \
      [expr {[llength $swapped] / 2}] $new_high [expr {$new_high - $new_low}]]
  }

  # Add the buffers above the latest flop's leaf
  if {$latest_pin ne ""} {
    foreach inst [buffers_above $latest_pin] {
      if {$inst ni $drivers} {
        lappend drivers $inst
      }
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
    eval $::clock_refresh
    lassign [arrival_spread [clock_pin_arrivals $flops] slow] count new_low new_high mean
    if {$new_high < $high - 0.05 && $new_high - $new_low <= max($high - $low, 75.0)} {
      puts [format "Clock upsize: %s %s -> %s, latest flop %.1f to %.1f ps" [$inst getName] [$old getName] \
        [$master getName] $high $new_high]
      set high $new_high
      set low $new_low
      incr resized
    } else {
      $inst swapMaster $old
      eval $::clock_refresh
      puts [format "Clock upsize: %s stays %s, one size up gave %.1f ps latest and %.1f ps skew" [$inst getName] \
        [$old getName] $new_high [expr {$new_high - $new_low}]]
    }
  }
  puts [format "Clock upsize: latest flop %.1f ps before, %.1f ps after" $start $high]
  return $resized
}

# Find the earliest and latest port registers against the flop mean at SS
# Returns both offsets, the list of port clock pins later than the window,
# and the latest arrival and the skew of all flops.
proc port_register_spread {flops ports window} {
  set arrivals [clock_pin_arrivals $flops]
  lassign [arrival_spread $arrivals slow] count low high mean
  set early 0.0
  set late 0.0
  set outside {}
  dict for {name corners} [clock_pin_arrivals $ports] {
    set offset [expr {[dict get $corners slow] - $mean}]
    set early [expr {min($early, $offset)}]
    set late [expr {max($late, $offset)}]
    if {$offset > $window} {
      lappend outside $name
    }
  }
  return [list $early $late $outside $high [expr {$high - $low}]]
}

# Speed up the clock buffers above the port registers that lag the mean
# The port budgets of the constraints count from the mean flop arrival, and
# sign-off's port register check allows 40 ps either side of it. In base-9
# the six latest port flops were valid flags on the ungated register tree,
# 37 to 41 ps after the mean at SS, on leaf copies fed by one BUFx8 below a
# chain of delay buffers. The buffers above each port flop later than the
# window go up one size alone, the leaf driver first. A step stays only if
# the latest port flop comes closer to the mean, the earliest stays within
# the early limit or where it was, and the latest flop and the skew grow past
# neither their values before nor the limits given.
proc pull_late_port_registers {window early_limit insertion_limit skew_limit} {
  lassign [clock_sink_pins] flops macros
  set ports [port_register_pins]
  lassign [port_register_spread $flops $ports $window] early late outside high skew
  set start $late
  set resized 0
  for {set round 1} {$round <= 3 && [llength $outside]} {incr round} {
    set candidates {}
    foreach name $outside {
      foreach inst [buffers_above [get_pins $name]] {
        if {$inst ni $candidates} {
          lappend candidates $inst
        }
      }
    }
    set changed 0
    foreach inst $candidates {
      set old [$inst getMaster]
      set master [next_buffer_size $inst]
      if {$master eq ""} {
        continue
      }
      $inst swapMaster $master
      eval $::clock_refresh
      lassign [port_register_spread $flops $ports $window] new_early new_late new_outside new_high new_skew
      if {$new_late < $late - 0.05 && $new_early >= min($early, -$early_limit)
          && $new_high <= max($high, $insertion_limit) && $new_skew <= max($skew, $skew_limit)} {
        puts [format "Clock port: %s %s -> %s, latest port flop %+.1f to %+.1f ps from the mean" \
          [$inst getName] [$old getName] [$master getName] $late $new_late]
        lassign [list $new_early $new_late $new_outside $new_high $new_skew] early late outside high skew
        incr resized
        incr changed
        if {![llength $outside]} {
          break
        }
      } else {
        $inst swapMaster $old
        eval $::clock_refresh
        puts [format "Clock port: %s stays %s, one size up gave port flops %+.1f to %+.1f ps, latest flop %.1f ps, skew %.1f ps" \
          [$inst getName] [$old getName] $new_early $new_late $new_high $new_skew]
      }
    }
    if {!$changed} {
      break
    }
  }
  puts [format "Clock port: latest port flop %+.1f ps before, %+.1f ps after, %d beyond %.0f ps, %d buffers upsized" \
    $start $late [llength $outside] $window $resized]
  return $resized
}

# Find the pin centre of an instance terminal or of a port's first pin, in
# database units
proc terminal_xy {terminal} {
  if {[string match *dbBTerm* $terminal]} {
    set box [[lindex [$terminal getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  lassign [$terminal getAvgXY] ok x y
  return [list $x $y]
}

# List the clock nets above the last level, from the clock ports down
# A net lies above the last level when every load is a buffer or a clock
# gate. Each entry is {net driver loads}, where driver is the driving
# instance terminal or the clock port.
proc trunk_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port {clk cfg_clk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  set trunk {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set loads {}
    set sinks 0
    set driver ""
    foreach bterm [$net getBTerms] {
      set driver $bterm
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        lappend loads $iterm
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        incr sinks
      }
    }
    if {!$sinks && [llength $loads] && $driver ne ""} {
      lappend trunk [list $net $driver $loads]
    }
  }
  return $trunk
}

# Find the width plus height of a net's pins in um
proc terminal_span {terminals} {
  set xs {}
  set ys {}
  foreach terminal $terminals {
    lassign [terminal_xy $terminal] x y
    lappend xs $x
    lappend ys $y
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Tell whether a buffer drives a macro clock pin
proc is_macro_buffer {inst} {
  set output [[$inst getFirstOutput] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

# Move an instance so that its pin centre lies at a point in database units
proc move_clock_cell {inst x y} {
  lassign [terminal_xy [$inst getFirstOutput]] px py
  lassign [$inst getLocation] lx ly
  $inst setLocation [expr {round($lx + $x - $px)}] [expr {round($ly + $y - $py)}]
  $inst setPlacementStatus PLACED
}

# Find the point at a distance in um from one point toward another
proc point_toward {from to distance} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  if {$length < 1} {
    return $from
  }
  set share [expr {min(1.0, [ord::microns_to_dbu $distance] / $length)}]
  return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
}

# Find the points every spacing um on a line out sideways from start
# The line stands square to the way from start to end, on the side of the
# core's middle.
proc spur_points {start end count spacing} {
  lassign $start x0 y0
  lassign $end x1 y1
  set core [[ord::get_db_block] getCoreArea]
  set mx [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set my [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  if {hypot($dx, $dy) < 1} {
    set vx [expr {$mx - $x0}]
    set vy [expr {$my - $y0}]
  } else {
    set vx [expr {-$dy}]
    set vy $dx
    if {$vx * ($mx - $x0) + $vy * ($my - $y0) < 0} {
      set vx [expr {-$vx}]
      set vy [expr {-$vy}]
    }
  }
  set norm [expr {max(hypot($vx, $vy), 1.0)}]
  set step [expr {[ord::microns_to_dbu $spacing] / $norm}]
  set points {}
  for {set position 1} {$position <= $count} {incr position} {
    lappend points [list [expr {$x0 + $vx * $step * $position}] [expr {$y0 + $vy * $step * $position}]]
  }
  return $points
}

# Find the points that cut a path of points into count + 1 equal lengths
proc path_points {path count} {
  set lengths {}
  set total 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set piece [expr {hypot([lindex $to 0] - [lindex $from 0], [lindex $to 1] - [lindex $from 1])}]
    lappend lengths $piece
    set total [expr {$total + $piece}]
  }
  set points {}
  for {set position 1} {$position <= $count} {incr position} {
    set goal [expr {$total * $position / ($count + 1)}]
    set index 0
    while {$index < [llength $lengths] - 1 && $goal > [lindex $lengths $index]} {
      set goal [expr {$goal - [lindex $lengths $index]}]
      incr index
    }
    set piece [lindex $lengths $index]
    set share [expr {$piece > 0 ? min(1.0, $goal / $piece) : 0.0}]
    lassign [lindex $path $index] x0 y0
    lassign [lindex $path [expr {$index + 1}]] x1 y1
    lappend points [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
  }
  return $points
}

# Keep a point 1 um inside the core area
proc inside_core {point} {
  set core [[ord::get_db_block] getCoreArea]
  set margin [ord::microns_to_dbu 1.0]
  lassign $point x y
  return [list [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}] \
    [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]]
}

# Keep the buffers above the last level apart from their loads
# The detailed router runs a net whose pins all lie within a few microns
# straight on M2 to M5, off its M6/M7 guide (base-10: 60.8 um on 35 such
# nets). For each net above the last level whose pins span less than
# min_span um, the buffers of its chain move apart: a chain is the run of
# buffers that each feed only the next, from the cell that drives the first
# (the anchor) to the loads of the last. A single buffer below a port or a
# clock gate stands spacing um from the anchor, since the port's modelled
# driver should see a short wire; otherwise it stands spacing um from its
# loads toward the anchor. Clock gates and macro buffers stay where they
# are. Where the anchor lies too close to the loads for that, a single
# buffer stands spacing um out sideways from the anchor, toward the core's
# middle, so that both its nets are at least that long. A chain of several
# buffers keeps the path on which the tree builder laid it and is spread
# evenly along it: in trial gc_d, chains set out sideways went outside the
# core and took the latest flop from 304 to 455 ps. Returns the number of
# buffers moved.
proc spread_short_trunk_nets {min_span spacing} {
  set moved 0
  set spurs 0
  set done [dict create]
  foreach entry [trunk_nets] {
    lassign $entry net driver loads
    if {[terminal_span [concat [list $driver] $loads]] >= $min_span} {
      continue
    }
    # Find the chain: up from the driver while each buffer is the only load
    # of its input net, and down while a net's only load is a plain buffer
    set chain {}
    if {[string match *dbITerm* $driver]} {
      set inst [$driver getInst]
      while {[regexp {^BUF} [[$inst getMaster] getName]] && ![is_macro_buffer $inst]} {
        set chain [linsert $chain 0 $inst]
        set input [[$inst findITerm A] getNet]
        set up [net_driver $input]
        if {[llength [$input getITerms]] != 2 || $up eq "" || ![regexp {^BUF} [[[$up getInst] getMaster] getName]]} {
          break
        }
        set inst [$up getInst]
      }
    }
    set tail $loads
    while {[llength $tail] == 1} {
      set inst [[lindex $tail 0] getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]] || [is_macro_buffer $inst]} {
        break
      }
      lappend chain $inst
      set tail {}
      foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend tail $iterm
        }
      }
    }
    if {![llength $chain] || [dict exists $done [[lindex $chain 0] getName]]} {
      continue
    }
    foreach inst $chain {
      dict set done [$inst getName] 1
    }

    # Anchor and end points
    set first [lindex $chain 0]
    set input [[$first findITerm A] getNet]
    set anchor [net_driver $input]
    if {$anchor eq ""} {
      set anchor [lindex [$input getBTerms] 0]
    }
    set from_anchor [expr {[string match *dbBTerm* $anchor] || [regexp {^ICG} [[[$anchor getInst] getMaster] getName]]}]
    set start [terminal_xy $anchor]
    set x 0
    set y 0
    foreach iterm $tail {
      lassign [terminal_xy $iterm] tx ty
      set x [expr {$x + $tx}]
      set y [expr {$y + $ty}]
    }
    set end [list [expr {$x / [llength $tail]}] [expr {$y / [llength $tail]}]]
    set count [llength $chain]
    set length [expr {hypot([lindex $end 0] - [lindex $start 0], [lindex $end 1] - [lindex $start 1]) \
      / [ord::microns_to_dbu 1.0]}]
    set step [expr {$length / ($count + 1)}]
    set sideways 0
    if {$count > 1} {
      # A longer chain keeps its own path and spreads evenly along it
      set path [list $start]
      foreach inst $chain {
        lappend path [terminal_xy [$inst getFirstOutput]]
      }
      lappend path $end
      set points [path_points $path $count]
    } elseif {$step >= $spacing} {
      if {$from_anchor} {
        set points [list [point_toward $start $end $spacing]]
      } else {
        set points [list [point_toward $end $start $spacing]]
      }
    } else {
      set points [spur_points $start $end $count $spacing]
      set sideways 1
    }
    foreach inst $chain point $points {
      move_clock_cell $inst {*}[inside_core $point]
      incr moved
    }
    if {$sideways} {
      incr spurs
      puts [format "Clock spread: %s, %d buffers between cells %.1f um apart, set out sideways" \
        [$net getName] $count $length]
    }
  }
  puts "Clock spread: $moved buffers moved apart from their loads, $spurs chains set out sideways"
  return $moved
}

# Keep the loads of each net above the last level apart
# The detailed router joins two loads of a net that stand within about 2 um
# straight on M2 to M5, off the M6/M7 guide between them (base-14, the base
# variant: 34.5 of 68.8 um of trunk wire off M6 and M7 ran from one load's
# clock pin to another's, most of them clock gate copies of two gates whose
# flop clusters meet). Taking the loads in the order of their names, a load
# whose clock pin lies within gap um (width plus height) of the driver's pin
# or of a load already placed moves away from it along the axis on which they
# lie farther apart, until the gap is met, and the other way where that would
# leave the core. Returns the number of cells moved.
proc separate_trunk_loads {gap} {
  set gap [ord::microns_to_dbu $gap]
  set moved 0
  foreach entry [trunk_nets] {
    lassign $entry net driver loads
    set placed [list [terminal_xy $driver]]
    set named {}
    foreach iterm $loads {
      lappend named [list [[$iterm getInst] getName] $iterm]
    }
    foreach pair [lsort -index 0 $named] {
      set iterm [lindex $pair 1]
      lassign [terminal_xy $iterm] x y
      set nearest ""
      foreach point $placed {
        lassign $point px py
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $gap && ($nearest eq "" || $distance < [lindex $nearest 0])} {
          set nearest [list $distance $px $py]
        }
      }
      if {$nearest ne ""} {
        lassign $nearest distance px py
        set step [expr {$gap - $distance}]
        if {abs($x - $px) >= abs($y - $py)} {
          set sign [expr {$x >= $px ? 1 : -1}]
          set target [list [expr {$x + $sign * $step}] $y]
          if {[inside_core $target] ne $target} {
            set target [list [expr {$px - $sign * ($gap - abs($y - $py))}] $y]
          }
        } else {
          set sign [expr {$y >= $py ? 1 : -1}]
          set target [list $x [expr {$y + $sign * $step}]]
          if {[inside_core $target] ne $target} {
            set target [list $x [expr {$py - $sign * ($gap - abs($x - $px))}]]
          }
        }
        lassign [inside_core $target] tx ty
        set inst [$iterm getInst]
        lassign [terminal_xy $iterm] ix iy
        lassign [terminal_xy [$inst getFirstOutput]] ox oy
        move_clock_cell $inst [expr {$tx + $ox - $ix}] [expr {$ty + $oy - $iy}]
        lassign [list $tx $ty] x y
        incr moved
      }
      lappend placed [list $x $y]
    }
  }
  puts "Clock spread: $moved loads of nets above the last level moved apart from each other"
  return $moved
}

# Move the loads apart and legalize, twice
# Legalizing brings some loads back within the gap, so the moves run in up to
# four rounds before each of two legalizations (trial sep1: 390 pairs within
# 4 um, 19 before the first legalization, 202 after it, 190 after the second,
# and 13 within 3 um). Returns the pairs left within the gap.
proc separate_and_legalize_trunk_loads {gap} {
  for {set pass 1} {$pass <= 2} {incr pass} {
    for {set round 1} {$round <= 4} {incr round} {
      if {![separate_trunk_loads $gap]} {
        break
      }
    }
    detailed_placement
  }
  return [close_trunk_loads $gap]
}

# Count the pairs of loads of nets above the last level that stand within
# gap um of each other or of their driver
proc close_trunk_loads {gap} {
  set gap [ord::microns_to_dbu $gap]
  set close 0
  foreach entry [trunk_nets] {
    lassign $entry net driver loads
    set points [list [terminal_xy $driver]]
    foreach iterm $loads {
      lappend points [terminal_xy $iterm]
    }
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points $i] x y
      for {set j 0} {$j < $i} {incr j} {
        lassign [lindex $points $j] px py
        if {abs($x - $px) + abs($y - $py) < $gap} {
          incr close
        }
      }
    }
  }
  return $close
}
