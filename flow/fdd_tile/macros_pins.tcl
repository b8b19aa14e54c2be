# fdd_tile pins, all on the south edge that faces the spine

# Order along the edge, west to east
# The operation fields come first, then the data buses, with the clock in the
# middle of the edge so that its tree starts central.
set block [ord::get_db_block]
set names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set ports {}
foreach pattern {op_a_* op_b_* op_out_* op_in_* op_clear_status spine_in_* core_clk core_rst_n broadcast_* spine_out_* status_* scan_*} {
  foreach port $names {
    if {[string match $pattern $port] && $port ni $ports} {
      lappend ports $port
    }
  }
}
if {[llength $ports] != [llength $names]} {
  error "pin order names [llength $ports] of [llength $names] ports"
}

# Even spacing on M5 tracks (0.048 um pitch, 0.012 um offset)
set die [ord::get_die_area]
set width [expr {[lindex $die 2] - [lindex $die 0]}]
set tracks [expr {int(($width - 2.0) / 0.048)}]
set step [expr {$tracks / [llength $ports]}]
set first [expr {1.0 + 0.012 + 0.048 * (($tracks - $step * ([llength $ports] - 1)) / 2)}]
set index 0
foreach port $ports {
  set x [expr {$first + 0.048 * $step * $index}]
  place_pin -pin_name $port -layer M5 -location [list $x 0.0] -pin_size {0.024 0.4} -force_to_die_boundary
  incr index
}
