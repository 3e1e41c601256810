# Scan chain stitching

set block [ord::get_db_block]
set chains 8
set port_chain 7

# Trace a pin back through buffers, inverters and clock gates
proc source_of {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port:[$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return inst:[$inst getName]
    }
  }
  return ""
}

# Find the clock domain of every register
proc is_register {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}
set flops {}
set ::domain [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set clock [source_of [$inst findITerm CLK]]
  if {$clock ni {port:clk port:cfg_clk}} {
    utl::error FLW 906 "Register [$inst getName] is clocked from '$clock'"
  }
  dict set ::domain [$inst getName] $clock
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Find the registers in a pin's fan-in cone, a few cells deep
proc cone_registers {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return $found
  }
  foreach candidate [$net getITerms] {
    if {![$candidate isOutputSignal]} {
      continue
    }
    set inst [$candidate getInst]
    if {[is_register $inst]} {
      lappend found [$inst getName]
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[cone_registers $input [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Mark the synchronizer first stages
# A synchronizer's first stage, and any register that captures held data,
# has a register of the other clock in its fan-in cone. Its reset gate sits
# in front of D, so the cone is followed through a few cells.
set ::first_stage [dict create]
foreach inst $flops {
  set own [dict get $::domain [$inst getName]]
  foreach driver [cone_registers [$inst findITerm D] 4] {
    if {[dict get $::domain $driver] ne $own} {
      dict set ::first_stage [$inst getName] 1
      break
    }
  }
}

# Refuse crossing registers, and flops whose QN net is a port, as chain ends
proc bad_end {inst} {
  global first_stage
  if {[dict exists $first_stage [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# Order flops by a snake over bands of ten rows
proc snake {insts} {
  set band [expr {10 * 270}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set stripe [expr {$y / $band}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Split the flops into chains
# Chain 7 takes the cfg_clk flops. Chains 0 to 6 share the clk flops in
# equal parts of one snake through the placement.
set core_flops {}
set port_flops {}
foreach inst $flops {
  if {[dict get $::domain [$inst getName]] eq "port:cfg_clk"} {
    lappend port_flops $inst
  } else {
    lappend core_flops $inst
  }
}
set core_flops [snake $core_flops]
set members [dict create]
set count [llength $core_flops]
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  set first [expr {$chain * $count / ($chains - 1)}]
  set last [expr {($chain + 1) * $count / ($chains - 1) - 1}]
  dict set members $chain [lrange $core_flops $first $last]
}
dict set members $port_chain [snake $port_flops]

# Move the last flop that may end the chain to its end
dict for {chain list} $members {
  if {[llength $list] < 2} {
    utl::error FLW 907 "Scan chain $chain has [llength $list] flops"
  }
  set position [expr {[llength $list] - 1}]
  while {$position >= 0 && [bad_end [lindex $list $position]]} {
    incr position -1
  }
  if {$position < 0} {
    utl::error FLW 908 "Scan chain $chain has no flop that may end it"
  }
  set end [lindex $list $position]
  dict set members $chain [concat [lreplace $list $position $position] [list $end]]
}

# Connect the chains
set ties {}
dict for {chain list} $members {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $list {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $previous
  lappend ties $old
  puts [format "Scan: chain %d has %d flops, from %s to %s" $chain [llength $list] \
    [[lindex $list 0] getName] [[lindex $list end] getName]]
}

# Remove the tie cells that held scan_out low
# The nets go by name. Sorted as database handles, whose text holds their
# addresses, they went in an order that changed from run to run, and with it
# the order in which the database reuses the freed entries (runs/base-10.rst).
set tie_names {}
foreach net $ties {
  lappend tie_names [$net getName]
}
foreach name [lsort -unique $tie_names] {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}
puts "Scan: [llength $core_flops] clk and [llength $port_flops] cfg_clk flops, [dict size $::first_stage] crossing registers kept off chain ends"
