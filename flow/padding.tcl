# Placement padding

# Find masters with five or more signal pins
# Padding lives in the session only, so every stage that legalizes sources
# this file first.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signal_pins }
    }
    if {$signal_pins >= 5} { lappend padded_masters [$master getName] }
  }
}

# Pad them by one site on each side
set_placement_padding -masters $padded_masters -left 1 -right 1
puts "Padding: [llength $padded_masters] masters with five or more signal pins get one site each side"
