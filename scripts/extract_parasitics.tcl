# Parasitic extraction

set check_name [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] check_util.tcl]
set block [check_read_db]

if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
  check_abort "SPEF names no file to write"
}
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
if {![file readable $rules]} {
  check_abort "cannot read $rules"
}

# Refuse a database without detailed routes
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
}
if {$routed == 0} {
  check_abort "no net of $::env(FINAL_ODB) has routed wires"
}

# Extract with the kit's single rule set
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $::env(SPEF)]
write_spef $::env(SPEF)
check_result extraction [file exists $::env(SPEF)] "$routed routed nets written to $::env(SPEF)"
check_done
