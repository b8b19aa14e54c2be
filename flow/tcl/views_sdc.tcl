# Integration SDC of the routed block, one mode a session
source flow/tcl/load.tcl
read_db $build/6_final.odb
set views $build/views
set mode $::env(MODE)

# The port budgets count from the register nearest the mean clock arrival,
# which is picked on the extracted clock tree here, as in the views stage's
# reference files.
read_spef $views/$level.spef

# Constraints without drivers or flow margins
# The integrator's own cells drive the ports, and the Liberty views were
# written without drivers as well.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set ::no_flow_margins 1
source scripts/read_constraints.tcl
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell

set written $views/$level.$mode.sdc.tmp
write_sdc -no_timestamp $written
set channel [open $written]
set body [read $channel]
close $channel
file delete $written

set channel [open $views/$level.$mode.sdc w]
puts $channel "# $level $mode mode for integration (ps, fF), written by flow/tcl/views_sdc.tcl from constraints/$level/$mode.sdc"
if {[sta::preset_clr_arcs_enabled]} {
  # write_sdc leaves out the timer setting that the reset paths need
  puts $channel "set sta_preset_clear_arcs_enabled 1"
}
puts -nonewline $channel $body
close $channel
