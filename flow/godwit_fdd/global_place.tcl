# godwit_fdd placement steps after global placement

# West reset copy
# u_west_reset and its scan-mode mux gate solver_in_ready and
# solver_out_valid, and the path from core_rst_n through the copy's clear to
# both outputs has 388 ps at SS. The global placer put the pair beside
# u_core_reset near x = 205 um, pulled by the pin net that both pairs share
# and by scan_mode, and after placement the path missed by 40.9 ps. The pair
# and its mux move to the gates that drive the two outputs, and the buffers
# that the timing-driven placer put on the copy's nets go, so that the repair
# below buffers them from the new places.
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Loads of a net, looking through buffers, and the buffers passed
proc loads_through_buffers {net} {
  set loads {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $inst
      }
    }
  }
  return [list $loads $buffers]
}

set west_reset {}
foreach inst [$block getInsts] {
  if {[string match u_west_reset.* [$inst getName]]} {
    lappend west_reset $inst
  }
}
if {[llength $west_reset] != 2} {
  error "global_place: [llength $west_reset] u_west_reset flops, expected 2"
}
set sync [$block findInst {u_west_reset.sync_n$_DFF_PN0_}]
if {$sync eq "NULL"} {
  error "global_place: no u_west_reset.sync_n flop"
}

lassign [loads_through_buffers [[$sync findITerm QN] getNet]] mux buffers
if {[llength $mux] != 1} {
  error "global_place: u_west_reset.sync_n drives [llength $mux] cells, expected its scan-mode mux"
}
lassign [loads_through_buffers [[[lindex $mux 0] findITerm Y] getNet]] gates more
lappend buffers {*}$more

# Buffers between the pin and the pair's clears
foreach inst $west_reset {
  set net [[$inst findITerm RESETN] getNet]
  while {[set driver [net_driver $net]] ne "" && [is_buffer $driver]} {
    if {$driver ni $buffers} {
      lappend buffers $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Target: the gates that drive the two outputs
set x 0
set y 0
foreach port {solver_in_ready solver_out_valid} {
  set driver [net_driver [[$block findBTerm $port] getNet]]
  while {$driver ne "" && [is_buffer $driver]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if {$driver eq "" || $driver ni $gates} {
    error "global_place: $port is not driven by a gate of the west reset"
  }
  lassign [$driver getLocation] gate_x gate_y
  puts [format "%s drives %s at (%.1f, %.1f) um" [$driver getName] $port [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}]]
  incr x $gate_x
  incr y $gate_y
}
set x [expr {$x / 2}]
set y [expr {$y / 2}]
foreach inst [concat $west_reset $mux] {
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  puts [format "%s: moved from (%.1f, %.1f) to (%.1f, %.1f) um" [$inst getName] \
    [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# remove_buffers with no instance strips every buffer, so the list is checked
if {[llength $buffers]} {
  puts "west reset: removing [llength $buffers] placement buffers: [lmap inst $buffers {$inst getName}]"
  remove_buffers {*}[lmap inst $buffers {$inst getName}]
}
