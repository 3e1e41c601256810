# Layout check helpers

set check_failures 0
set check_passes 0

proc check_result {name ok detail} {
  global check_failures check_passes check_name
  if {$ok} {
    incr check_passes
    puts "$check_name: PASS $name: $detail"
  } else {
    incr check_failures
    puts "$check_name: FAIL $name: $detail"
  }
}

proc check_done {} {
  global check_failures check_passes check_name
  puts "$check_name: $check_passes passed, $check_failures failed"
  exit [expr {$check_failures > 0 || $check_passes == 0}]
}

# Stop at once on an input that cannot be read
proc check_abort {detail} {
  check_result inputs 0 $detail
  check_done
}

proc check_input {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    check_abort "$variable names no file"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    check_abort "cannot read $path ($variable)"
  }
  return $path
}

proc check_read_db {} {
  global check_name
  set path [check_input FINAL_ODB]
  puts "$check_name: reading $path"
  read_db $path
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    check_abort "$path holds no block"
  }
  return $block
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Fill and decap stand for empty space
proc is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

proc signal_pin_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr count }
  }
  return $count
}

proc listed {items} {
  if {[llength $items] == 0} { return "" }
  return ": [join [lrange $items 0 5] {, }][expr {[llength $items] > 6 ? " ..." : ""}]"
}
