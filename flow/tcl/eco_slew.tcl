# Stage 5.6: slew repair after the threshold swaps, routed incrementally
# Signal nets first, then clock nets (below).
# The patch stage judges slews on the ECO stage's routing and then routes
# the block afresh, so a net can come out of that route slower than its
# slew step saw it, and the swap stage can only take its driver to SLVT.
# A net whose loads still pass 310 ps at any corner gets a BUFx8 of its
# driver's threshold at the centre of the slow loads (halfway there if they
# lie more than 100 um away), which takes every load nearer to it than to
# the driver, as the patch stage's slew step does. Only the changed nets
# are routed again, from an incremental global route, so that the wires
# and parasitics of every other net stay those that the swaps were timed
# on. With no such net the swap stage's database is kept.
set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
set top_layer [dict get {fdd_tile M6 godwit_fdd M7} $level]

define_corners SS TT FF
suppress_message STA 1212
suppress_message STA 1111
foreach corner {SS TT FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner [string map [list _SS.lib _$corner.lib] $lib]
  }
}

read_db $build/5_5_eco_vt.odb
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# Parasitics of the patch stage's routing, on which the swaps were timed
read_spef -corner SS $build/eco_patch.spef
read_spef -corner TT $build/eco_patch.spef
read_spef -corner FF $build/eco_patch.spef
set ::clock_tree_built 1
source scripts/read_constraints.tcl

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Nets and their pins before the edits
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getLocation]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set slew_limit 310.0
set slow_nets {}
foreach sta_net [get_nets *] {
  set net [sta::sta_to_db_net $sta_net]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set driver NULL
  set slow {}
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set slew [pin_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $slew_limit} {
      lappend slow $iterm
    }
  }
  if {![llength $slow]} {
    continue
  }
  if {$driver eq "NULL"} {
    puts "slew: [$net getName] loads at up to [format %.1f $worst] ps, driven from a port, left"
    continue
  }
  lappend slow_nets [list $net $driver $slow $worst]
}

# Clock nets with slow register pins
# Sign-off holds register clock pins to 60 ps at TT. The patch stage splits
# a clock net whose registers see more than 56 ps at SS on the ECO stage's
# routing, and its fresh route can take a register past that afterwards,
# where the swap stage finds its buffer already SLVT. A clock net whose
# registers pass 60 ps at SS (about 56 at TT) gets a BUFx4 halfway between
# its driver and the slow registers' centre, which takes every register
# nearer to it than to the driver, and each moved register whose scan input
# has 100 ps of setup room gets a BUFx2 at that input for the latency that
# the new buffer adds, as in the patch stage.
set clock_slew_limit 60.0
set slow_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[pin_slew $pin] > $clock_slew_limit} {
    dict lappend slow_clock_pins [sta::sta_to_db_net [get_nets -of_objects $pin]] [sta::sta_to_db_pin $pin]
  }
}

if {![llength $slow_nets] && ![dict size $slow_clock_pins]} {
  puts "eco_slew: no signal net over $slew_limit ps and no register clock pin over $clock_slew_limit ps, the swap stage's database kept"
  file copy -force $build/5_5_eco_vt.odb $build/5_6_eco_slew.odb
  file mtime $build/5_6_eco_slew.odb [clock seconds]
  file copy -force $build/eco_patch.spef $build/eco_slew.spef
  exit
}

set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-$top_layer 0.2
global_route -start_incremental

set buffers 0
foreach entry $slow_nets {
  lassign $entry net driver slow worst
  set master [[[$driver getInst] getMaster] getName]
  # A tile or memory driver gets a buffer of regular threshold
  set flavour R
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
  lassign [$driver getAvgXY] found dx dy
  set cx 0
  set cy 0
  foreach iterm $slow {
    lassign [$iterm getAvgXY] found x y
    incr cx $x
    incr cy $y
  }
  set cx [expr {$cx / [llength $slow]}]
  set cy [expr {$cy / [llength $slow]}]
  if {abs($cx - $dx) + abs($cy - $dy) > 100 * $dbu} {
    set cx [expr {($cx + $dx) / 2}]
    set cy [expr {($cy + $dy) / 2}]
  }
  set moved {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $cx) + abs($y - $cy) < abs($x - $dx) + abs($y - $dy)} {
      lappend moved $iterm
    }
  }
  incr buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_$flavour] slewfix_$buffers]
  set branch [odb::dbNet_create $block slewfix_net_$buffers]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation $cx $cy
  $buffer setPlacementStatus PLACED
  puts [format "slew: %s loads at up to %.1f ps, %d of %d loads to %s at (%.1f, %.1f) um" [$net getName] \
    $worst [llength $moved] $loads [$buffer getName] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
}
puts "slew: $buffers buffers"

set splits 0
set new_clock_buffers {}
set moved_registers {}
dict for {net slow} $slow_clock_pins {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "clock net [$net getName]: no driver cell, left"
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  set cx 0
  set cy 0
  set worst 0.0
  foreach iterm $slow {
    lassign [$iterm getAvgXY] found x y
    incr cx $x
    incr cy $y
  }
  set cx [expr {($cx / [llength $slow] + $dx) / 2}]
  set cy [expr {($cy / [llength $slow] + $dy) / 2}]
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $cx) + abs($y - $cy) < abs($x - $dx) + abs($y - $dy)} {
      lappend moved $iterm
    }
  }
  if {![llength $moved]} {
    puts "clock net [$net getName]: no register nearer the new buffer than the driver, left"
    continue
  }
  incr splits
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_slew_$splits]
  set branch [odb::dbNet_create $block clknet_slew_$splits]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $branch
    lappend moved_registers [$iterm getInst]
  }
  $buffer setLocation $cx $cy
  $buffer setPlacementStatus PLACED
  lappend new_clock_buffers $buffer
  puts [format "clock net %s: %d slow registers, %d registers to %s at (%.1f, %.1f) um" [$net getName] \
    [llength $slow] [llength $moved] [$buffer getName] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
}
puts "clock nets split: $splits"

set scan_buffers 0
foreach inst $moved_registers {
  set pin [get_pins -quiet [$inst getName]/SI]
  if {$pin eq "" || [get_property $pin slack_max] < 100.0} {
    continue
  }
  incr scan_buffers
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name scan_hold_slew_$scan_buffers -net_name scan_hold_slew_net_$scan_buffers
}
puts "scan inputs buffered behind new clock buffers: $scan_buffers"

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# The new clock buffers are frozen like the rest of the tree. global_connect
# skips a dont_touch cell, so this comes after it.
foreach buffer $new_clock_buffers {
  $buffer setDoNotTouch 1
}

# Route the changed nets
set after [net_pins]
set changed 0
foreach name [dict keys $after] {
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  incr changed
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_slew: $changed nets changed"
global_route -end_incremental -congestion_report_file $reports/congestion_eco_slew.rpt
file delete $reports/eco_slew_drc.rpt
detailed_route -output_drc $reports/eco_slew_drc.rpt -verbose 1
if {![file exists $reports/eco_slew_drc.rpt]} {
  error "eco_slew: the router wrote no marker report"
}
set drc_file [open $reports/eco_slew_drc.rpt]
set markers [regexp -all {violation type} [read $drc_file]]
close $drc_file
puts "router markers: $markers"
if {![design_is_routed -verbose]} {
  error "eco_slew: unrouted nets left"
}

# The database is written before extraction, which drops the router's patches
write_db $build/5_6_eco_slew.odb

# Timing after the repair
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_slew.spef
read_spef -corner SS $build/eco_slew.spef
read_spef -corner TT $build/eco_slew.spef
read_spef -corner FF $build/eco_slew.spef
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $reports/eco_slew_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $reports/eco_slew_hold_ff.rpt
foreach corner {SS TT FF} {
  set scene [sta::find_scene $corner]
  puts "$corner setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
  puts "$corner setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]"
  puts "$corner hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
}
report_check_types -max_slew -max_capacitance -violators
