# godwit_fdd placement steps after global placement

# West reset copy
# u_west_reset and its scan-mode mux gate solver_in_ready and
# solver_out_valid, and the path from core_rst_n through the copy's clear to
# both outputs has 388 ps at SS. The global placer put the pair beside
# u_core_reset near x = 205 um, pulled by the pin net that both pairs share
# and by scan_mode, and after placement the path missed by 40.9 ps. The pair
# and its mux move to the stream gates that they drive, before repair
# buffers their nets.
set block [ord::get_db_block]
set west_reset {}
foreach inst [$block getInsts] {
  if {[string match u_west_reset.* [$inst getName]]} {
    lappend west_reset $inst
  }
}
if {[llength $west_reset] != 2} {
  error "global_place: [llength $west_reset] u_west_reset flops, expected 2"
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

set sync [$block findInst {u_west_reset.sync_n$_DFF_PN0_}]
if {$sync eq "NULL"} {
  error "global_place: no u_west_reset.sync_n flop"
}
set mux [input_loads [[$sync findITerm QN] getNet]]
if {[llength $mux] != 1} {
  error "global_place: u_west_reset.sync_n drives [llength $mux] cells, expected its scan-mode mux"
}
set mux_output [[lindex $mux 0] findITerm Y]
if {$mux_output eq "NULL" || [$mux_output getNet] eq "NULL"} {
  error "global_place: the scan-mode mux of u_west_reset has no output net"
}
set gates [input_loads [$mux_output getNet]]
if {[llength $gates] == 0} {
  error "global_place: the west reset drives no stream gate"
}
set x 0
set y 0
foreach gate $gates {
  lassign [$gate getLocation] gate_x gate_y
  incr x $gate_x
  incr y $gate_y
}
set x [expr {$x / [llength $gates]}]
set y [expr {$y / [llength $gates]}]
foreach inst [concat $west_reset $mux] {
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  puts [format "%s: moved from (%.1f, %.1f) to (%.1f, %.1f) um" [$inst getName] \
    [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
