# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every DFFHQN by the SDFH of the same drive
# scan_replace crashes on this kit, and swapMaster refuses masters whose pins
# differ, so a new instance of the same name takes over the flop's nets. SI
# stays open until the chains are stitched after global placement. Flops
# with an asynchronous clear have no scan twin and keep their master.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> size flavor]} {
    continue
  }
  set twin [$db findMaster SDFH${size}_$flavor]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "No scan twin SDFH${size}_$flavor for [$inst getName]"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_unscanned
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

# Report what stays unscanned
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![string match SDFH* $master]} {
    lappend kept "[$inst getName] ($master)"
  }
}
puts "Scan swap: $swapped flops to SDFH, [llength $kept] sequential cells kept"
foreach line $kept {
  puts "  kept $line"
}
