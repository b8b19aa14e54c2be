# Clock-to-output of the routed tile against the slew at its clock pin, at SS
# The Liberty view's clock-to-output arcs are written for a sharp edge at the
# clock pin. The top reads this table to time each tile at the slew that its
# own clock pin sees.
source flow/tcl/load.tcl
read_db $build/6_final.odb
set ::clock_tree_built 1
set ::no_flow_margins 1

# The SDC's driving cells are left out, as in the views, so that the clock
# port takes the slews set below.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
source scripts/read_constraints.tcl
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell
read_spef $build/views/$level.spef

# Ports driven from registers, as the view's arcs see them
set clock_port [get_ports core_clk]
set outputs [all_outputs]
if {![llength $outputs]} {
  error "tile_clock_slew: no outputs"
}

proc worst_output_arrival {outputs} {
  set worst -1.0
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set worst [expr {max($worst, [sta::time_sta_ui [$path data_arrival_time]])}]
  }
  if {$worst < 0} {
    error "tile_clock_slew: no timed path to an output"
  }
  return $worst
}

set_input_transition 0 $clock_port
set sharp [worst_output_arrival $outputs]
set channel [open $build/views/${level}_clock_slew_SS.txt w]
puts $channel "# clock pin slew (ps), worst clock-to-output (ps), added to the view's arc (ps)"
puts $channel "# written by scripts/tile_clock_slew.tcl from the routed tile at SS with its SPEF"
foreach slew {0 25 50 75 100 125 150 200} {
  set_input_transition $slew $clock_port
  set arrival [worst_output_arrival $outputs]
  puts $channel [format "%d %.1f %.1f" $slew $arrival [expr {$arrival - $sharp}]]
  puts [format "clock slew %3d ps: worst clock-to-output %.1f ps, %+.1f ps" $slew $arrival [expr {$arrival - $sharp}]]
}
close $channel
