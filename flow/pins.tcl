# Pin regions

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Collect port names by pattern
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} { error "Pins: no port matches $pattern" }
    foreach port $ports { lappend names [get_full_name $port] }
  }
  return $names
}

# Constrain ports to a stretch of an edge, given as fractions of its length
proc pin_region {edge from to patterns} {
  upvar die_width die_width die_height die_height
  set length [expr {$edge in {top bottom} ? $die_width : $die_height}]
  set region [format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]]
  set_io_pin_constraint -pin_names [port_names $patterns] -region $region
}

# Place fetch, history and prediction on the north edge
pin_region top 0.06 0.30 {fetch_*}
pin_region top 0.30 0.55 {hist_*}
pin_region top 0.55 0.95 {pred_*}

# Place the clock, redirect and resolve on the south edge
# redirect_* sits beside the checkpoint ring, which it reads.
pin_region bottom 0.00 0.03 {clk}
pin_region bottom 0.06 0.30 {redirect_*}
pin_region bottom 0.30 0.96 {resolve_*}

# Place cfg_clk, resets, register port and test on the west edge
pin_region left 0.00 0.03 {cfg_clk}
pin_region left 0.04 0.08 {rst_n cfg_rst_n}
pin_region left 0.08 0.30 {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}
pin_region left 0.30 0.40 {scan_en test_mode scan_in* scan_out*}
