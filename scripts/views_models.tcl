# Block timing at the ports

set check_name [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] check_util.tcl]
set root [file dirname [file dirname [file normalize [info script]]]]

# Pick the corner
# One corner a session, as for the models, so that no corner borrows the
# delays of another.
set corners {slow SS typical TT fast FF}
if {![info exists ::env(CORNER)] || ![dict exists $corners $::env(CORNER)]} {
  check_abort "CORNER must be slow, typical or fast"
}
set corner $::env(CORNER)
set check_name "views_models $corner"
if {![info exists ::env(VIEWS_FIGURES)] || $::env(VIEWS_FIGURES) eq ""} { check_abort "VIEWS_FIGURES names no file" }
set figures_path $::env(VIEWS_FIGURES)
file delete $figures_path
set block [check_read_db]
set design [$block getName]
set spef $::env(VIEWS_DIR)/${design}_$corner.spef
if {![file readable $spef]} { check_abort "cannot read $spef" }

# Read the corner's Liberty as the model was written
source [file join [file dirname [info script]] views_libs.tcl]
views_read_liberty [dict get $corners $corner]

# Read the parasitics and constraints of the views
read_spef $spef
set ::clock_tree_built 1
read_sdc $root/constraints/tarvos_itp_views.sdc
foreach clock {clk cfg_clk} {
  if {[llength [get_clocks -quiet $clock]] != 1 || ![get_property [get_clocks $clock] is_propagated]} {
    check_abort "clock $clock is missing or not propagated after the SDC"
  }
}

# Drop the derates
# write_timing_model sets the derates aside while it writes the model, so
# the figures here leave them out too. Uncertainty and pessimism removal are
# not part of a figure.
unset_timing_derate

# Time in ps, load in fF
proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# Name the launching clock and edge of a path from its tag
proc launch {path} {
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$path tag] -> clock mark]} {
    return {}
  }
  return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
}

set lines [list "# Block figures of $design at the $corner corner, in ps and fF" "corner $corner" "design $design"]
set inputs {fetch_* hist_* resolve_* redirect_* cfg_req cfg_we cfg_addr* cfg_wdata*}
set outputs {pred_* cfg_ack cfg_rdata*}

# Record the clock slews
foreach clock {clk cfg_clk} {
  set port [get_ports $clock]
  lappend lines "clock $clock [get_property $port slew_max_rise] [get_property $port slew_max_fall]"
}

# Measure setup and hold at each input
# A figure is the data delay from the port less the capture clock latency
# plus the library check, which is how the model forms its constraint arcs
# against the clock pin. The worst slack of a port in a clock's group is
# then also its worst figure, as no pessimism is removed without derates.
set measured 0
set unmeasured {}
foreach port [get_ports $inputs] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    set slew [get_property $port slew_max_$rf]
    foreach {kind side} {setup max hold min} {
      set ends [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        lappend lines "$kind $name - $rf none $slew -"
        continue
      }
      foreach end $ends {
        if {![$end is_check] || [$end target_clk] eq "NULL"} {
          lappend unmeasured "$name $rf $kind to [get_full_name [$end pin]]"
          continue
        }
        set clock [get_name [$end target_clk]]
        set start [[$end path] start_path]
        set data [expr {[$end data_arrival_time] - [$start arrival]}]
        if {$kind eq "setup"} {
          set figure [expr {$data - [$end target_clk_delay] + [$end margin]}]
        } else {
          set figure [expr {[$end target_clk_delay] - $data + [$end margin]}]
        }
        lappend lines "$kind $name $clock $rf [ps $figure] $slew [get_full_name [$end pin]]"
        incr measured
      }
    }
  }
}

# Measure clock to output at each output
# The output load is the one the SDC sets.
foreach port [get_ports $outputs] {
  set name [get_full_name $port]
  set load [format %.3f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
  foreach rf {rise fall} {
    set ends [find_timing_paths -${rf}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      lappend lines "output $name - $rf none $load -"
      continue
    }
    foreach end $ends {
      set path [$end path]
      set clock [launch $path]
      if {![$end is_output_delay] || $clock eq {}} {
        lappend unmeasured "$name $rf output from [get_full_name [[$path start_path] pin]]"
        continue
      }
      lassign $clock clock edge
      set edge_time [lindex [[get_clocks $clock] waveform] [expr {$edge eq "rise" ? 0 : 1}]]
      set figure [expr {[$end data_arrival_time] - $edge_time}]
      lappend lines "output $name $clock $rf [ps $figure] $load [get_full_name [[$path start_path] pin]]"
      incr measured
    }
  }
}

# Write the figures
check_result paths [expr {[llength $unmeasured] == 0}] \
  "[llength $unmeasured] port paths end in no check or output delay[listed $unmeasured]"
check_result figures [expr {$measured > 0}] "$measured figures measured"
set handle [open $figures_path w]
puts $handle [join $lines \n]
close $handle
puts "$check_name: wrote $figures_path"
check_done
