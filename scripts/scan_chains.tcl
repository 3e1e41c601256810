# Scan chain trace

set check_name [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] check_util.tcl]
set block [check_read_db]

if {![info exists ::env(SCAN_DIR)] || $::env(SCAN_DIR) eq ""} {
  check_abort "SCAN_DIR names no folder"
}
set scan_dir $::env(SCAN_DIR)
file mkdir $scan_dir
set chains 8

proc is_buffer {inst} { return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] }
proc is_inverter {inst} { return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]] }

# Find the SI pins and output ports that a net reaches through buffers and inverters
proc scan_loads {net} {
  set queue [list [list $net 0]]
  set seen [dict create]
  set found {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $parity] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[is_buffer $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} { lappend queue [list $output [expr {$parity ^ [is_inverter $inst]}]] }
      }
    }
  }
  return $found
}

# Follow each chain from scan_in to scan_out
# SDFH has only QN, so every flop inverts, and so does every inverter on a link.
set visited [dict create]
set lines {}
set plusargs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out_name "scan_out\[$chain\]"
  if {$scan_in eq "NULL" || [$block findBTerm $scan_out_name] eq "NULL" || [$scan_in getNet] eq "NULL"} {
    check_abort "scan_in\[$chain\] or $scan_out_name is missing or unconnected"
  }
  set net [$scan_in getNet]
  set length 0
  set inversions 0
  while {1} {
    set flops {}
    set out_parity ""
    foreach load [scan_loads $net] {
      lassign $load kind target parity
      if {$kind eq "flop"} { lappend flops [list $target $parity] }
      if {$kind eq "port" && $target eq $scan_out_name} { set out_parity $parity }
    }
    if {[llength $flops] == 0 && $out_parity ne ""} {
      incr inversions $out_parity
      break
    }
    if {[llength $flops] != 1 || $out_parity ne ""} {
      check_abort "chain $chain forks or breaks after $length flops ([llength $flops] SI loads[expr {$out_parity ne "" ? ", and $scan_out_name" : ""}])"
    }
    lassign [lindex $flops 0] flop parity
    if {[dict exists $visited [$flop getName]]} {
      check_abort "chain $chain reaches [$flop getName] a second time"
    }
    dict set visited [$flop getName] $chain
    incr length
    incr inversions [expr {$parity + 1}]
    set qn [$flop findITerm QN]
    if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
      check_abort "chain $chain stops at [$flop getName], whose QN is open"
    }
    set net [$qn getNet]
  }
  set inverted [expr {$inversions % 2}]
  puts "$check_name: chain $chain has $length flops, [expr {$inverted ? "inverted" : "not inverted"}] ($inversions inversions)"
  lappend lines "$chain $length $inverted"
  lappend plusargs "+length$chain=$length" "+inverted$chain=$inverted"
}

# Write the chain table
set handle [open $scan_dir/chains.txt w]
puts $handle [join $lines \n]
close $handle
set handle [open $scan_dir/plusargs.txt w]
puts $handle [join $plusargs \n]
close $handle

# List the logic masters that need a model
set masters [dict create]
set physical [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[signal_pin_count $master] == 0} {
    dict set physical [$master getName] 1
  } else {
    dict set masters [$master getName] 1
  }
}
set handle [open $scan_dir/masters.txt w]
puts $handle [join [lsort [dict keys $masters]] \n]
close $handle

# Write the netlist without the cells that have no logic
write_verilog -remove_cells [dict keys $physical] $scan_dir/tarvos_itp.v
puts "$check_name: wrote $scan_dir/tarvos_itp.v with [dict size $masters] logic masters, [dict size $physical] physical-only left out"
check_result trace 1 "[dict size $visited] flops on $chains chains"
check_done
