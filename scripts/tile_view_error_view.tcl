# Setup slack and slew at each tile input, tiles timed through their view

source flow/tcl/load.tcl
read_db $build/6_final.odb
read_spef $build/views/$level.spef
set ::clock_tree_built 1
set ::no_flow_margins 1
set channel [open $build/views/${level}_port_reference_SS.txt]
set ::port_reference [string trim [read $channel]]
close $channel
source scripts/read_constraints.tcl

set channel [open $::env(TILE_INPUTS)]
set names [split [string trim [read $channel]] \n]
close $channel
set lines {}
for {set index 0} {$index < 12} {incr index} {
  foreach name $names {
    set pin [get_pins tile_$index/$name]
    lappend lines "tile_$index $name [get_property $pin slack_max]\
      [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
  }
}
set channel [open $::env(TABLE) w]
puts $channel [join $lines \n]
close $channel
puts "TILE VIEW ERROR VIEW DONE"
