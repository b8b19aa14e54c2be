# Placed figures: cells, SLVT share, utilization, slack and read-port slack
set block [ord::get_db_block]
set summary {}

# Cells and area
set cells 0
set slvt 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy]}]
dict set summary cells $cells
dict set summary slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
dict set summary cell_area_um2 [format %.0f [expr {$cell_area / double($dbu * $dbu)}]]
dict set summary utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict set summary core_um [format "%.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

# Setup at SS
dict set summary wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
dict set summary tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Register-file read ports
# Each port runs from its address field in the operation register to the
# register group that it loads.
if {$level eq "fdd_tile"} {
  set read_ports {
    0 a_rd0_q u_lane_a/operand0_q
    1 a_rd1_q u_lane_a/operand1_q
    2 b_rd0_q u_lane_b/operand0_q
    3 b_rd1_q u_lane_b/operand1_q
    4 out_addr_q spine_out_data
  }
  foreach {port from to} $read_ports {
    set starts [get_cells "${from}\[*"]
    set ends [get_pins -of_objects [get_cells "${to}\[*"] -filter "direction == input"]
    set path [find_timing_paths -from $starts -to $ends -path_delay max]
    if {[llength $path] == 0} {
      error "read port $port: no path from $from to $to"
    }
    dict set summary read_port_${port}_ps [format %.1f [sta::time_sta_ui [[lindex $path 0] slack]]]
  }
}

set file [open $build/reports/placed_summary.txt w]
dict for {key value} $summary {
  puts "$key $value"
  puts $file "$key $value"
}
close $file
