# Stage 5.4: clock-net splits and hold-buffer removal on the routed block, routed incrementally
# The threshold swaps come after this stage (5.5), timed on its parasitics,
# so that no swap is judged on wires that change afterwards.
set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
set top_layer [dict get {fdd_tile M6 godwit_fdd M7} $level]

# Slow, typical and fast libraries in one session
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

read_db $build/5_3_eco.odb
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# Parasitics of the ECO stage's routing
read_spef -corner SS $build/eco.spef
read_spef -corner TT $build/eco.spef
read_spef -corner FF $build/eco.spef
set ::clock_tree_built 1
source scripts/read_constraints.tcl
report_worst_slack -max
report_worst_slack -min

# How the changed nets are routed
# The tile routes them incrementally from the stored guides: global routing
# is redone only for the nets whose pins change below, and the detailed
# router passes over the whole block from the guides (about 40 minutes at 3
# threads). At the top that route stopped with DRT-1231 on a pin of a net
# that the stage had not changed, in runs top_19 and top_24 and in a probe
# on top_24's database with the clock-rule fix, and a second route in the
# same session stuck at 363, 546 and 232 markers. The top therefore routes
# as the ECO stage does, whose route in the session of its edits ended with
# no marker in run top_24 (as did a fresh route of top_20's ECO database in
# a session of its own): every signal wire is taken up and the block is
# routed globally afresh and in detail, with one detailed route in the
# session.
set full_route [dict get {fdd_tile 0 godwit_fdd 1} $level]
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-$top_layer 0.2
if {!$full_route} {
  global_route -start_incremental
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
      # The master is part of a pin's record, so that a resized driver's
      # nets are routed again to its new pin shapes.
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getLocation]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Clock nets with slow register pins
# The ECO's reroute can leave part of a tree net's sinks far from its
# buffer. In run tile_16 lane A's write-address registers sat 50 um from
# their level-3 buffer at the port edge and saw 70.3 ps at TT. The slow
# registers, and any register of the net nearer to them than to the
# driver, get a buffer of their own at their centre, fed from the same net.
# The limit is 60 ps at TT, about 63 at SS.
set slew_limit 56.0
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $slew_limit} {
    dict lappend slow_pins [sta::sta_to_db_net [get_nets -of_objects $pin]] [sta::sta_to_db_pin $pin]
  }
}
set splits 0
set new_buffers {}
set moved_registers {}
dict for {net slow} $slow_pins {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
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
  # A net whose slow pins are no register's (at the top, the tiles' clock
  # pins) has nothing to move: run top_16 got five BUFx4 without a load.
  if {![llength $moved]} {
    puts "clock net [$net getName]: no register to move, left"
    continue
  }
  incr splits
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_far_$splits]
  set branch [odb::dbNet_create $block clknet_far_$splits]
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
  lappend new_buffers $buffer
  puts "clock net [$net getName]: [llength $moved] sinks to [$buffer getName]"
}
puts "clock nets split: $splits"

# Scan inputs behind the new buffers
# A new buffer adds about 10 ps of clock latency at FF to the registers it
# takes, while their scan inputs come straight from a chain neighbour with
# a few ps of hold (u_lane_a/ac_write_addr[3] ended at -1.2 ps without this).
# Each such SI pin with ample setup room gets a hold buffer before routing,
# because the latency shows only once the new nets are extracted.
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
    -buffer_name scan_hold_$scan_buffers -net_name scan_hold_net_$scan_buffers
}
puts "scan inputs buffered behind new clock buffers: $scan_buffers"

# Hold buffers on setup misses
# The ECO stage buffers hold on its first extraction, before the reroute.
# spine_in_q[29] in run tile_16 missed setup by 0.5 ps at SS behind its ECO
# hold buffer, after the threshold swaps had made every other cell on the
# path SLVT, while it had 15.5 ps of hold at FF. Such a buffer is taken out
# where the endpoint's hold, less the buffer's own delay, keeps 2 ps; the
# threshold swaps that follow are timed on the new routing and slow the
# path down again where hold needs it. A buffer is only ever taken out
# here: putting one back while the incremental global route is open
# stopped a trial of this stage with GRT-0703.
set hold_margin 2.0
set candidates {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  set iterm [sta::sta_to_db_pin [$path pin]]
  if {$iterm eq "NULL"} {
    continue
  }
  set source [[$iterm getNet] getFirstOutput]
  if {$source ne "NULL" && [regexp {^(eco_hold|hold_leftover)_} [[$source getInst] getName]]} {
    lappend candidates [list [get_full_name [$path pin]] [[$source getInst] getName]]
  }
}
set removed {}
foreach candidate $candidates {
  lassign $candidate endpoint name
  set pin [get_pins $endpoint]
  set delay 0.0
  foreach edge {rise fall} {
    set delay [expr {max($delay, [get_property [get_pins $name/Y] arrival_min_$edge]
                                - [get_property [get_pins $name/A] arrival_min_$edge])}]
  }
  set hold [expr {[get_property $pin slack_min] - $delay}]
  set setup [get_property $pin slack_max]
  if {$hold < $hold_margin} {
    puts "$name kept: $endpoint setup [format %.1f $setup] ps, hold without it about [format %.1f $hold] ps"
    continue
  }
  lappend removed $name
  puts "$name removed: $endpoint setup [format %.1f $setup] ps, hold without it about [format %.1f $hold] ps"
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}
puts "hold buffers removed: [llength $removed]"

# Signal nets over the slew limit
# The ECO stage's fresh route can leave a signal net's far loads behind a
# long thin wire. In run top_16 net9070 (BUFx16f place9070, 29 loads) had
# 24.8 ps at its driver and 355 ps at SS at loads 45 um away, against the
# 320 ps limit, and sign-off failed on it. A net whose loads pass 300 ps
# gets a BUFx8 of its driver's threshold at the centre of the slow loads
# (halfway there if they lie more than 100 um away), which takes every load
# nearer to it than to the driver. A net whose
# driver's own output passes 240 ps (run top_16: INVx1 _35661_ at 322.6 ps
# on a tile input) gets its driver two sizes up instead. The 20 ps under
# the limit is for the change in extraction once the nets are rerouted.
set signal_slew_limit 300.0
set driver_slew_limit 240.0
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set slew_buffers 0
set upsized 0
set tie_cells 0
set port_nets {}
foreach sta_net [get_nets *] {
  set net [sta::sta_to_db_net $sta_net]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set driver NULL
  set driver_pin ""
  set slow {}
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set driver_pin $pin
      continue
    }
    set slew [pin_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $signal_slew_limit} {
      lappend slow $iterm
    }
  }
  if {![llength $slow]} {
    continue
  }
  # A net driven straight from an input port has no cell to size or to
  # buffer from; those nets are repaired after this loop.
  if {$driver eq "NULL"} {
    if {[llength [$net getBTerms]]} {
      lappend port_nets $net
    }
    continue
  }
  # A tie cell's slow loads get tie cells of their own
  # Synthesis ties a constant to one TIEHI or TIELO cell per module, and the
  # stages before this one leave a constant net unrepaired, so a tie net can
  # run to loads across the block. Each slow load gets a tie cell of the
  # same kind at its own place, shared by slow loads within 10 um of it.
  if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
    set master [[$driver getInst] getMaster]
    set new_ties {}
    foreach iterm $slow {
      lassign [$iterm getAvgXY] found x y
      set branch ""
      foreach {tx ty tie_net} $new_ties {
        if {abs($x - $tx) + abs($y - $ty) <= 10 * $dbu} {
          set branch $tie_net
          break
        }
      }
      if {$branch eq ""} {
        incr tie_cells
        set tie [odb::dbInst_create $block $master tie_split_$tie_cells]
        set branch [odb::dbNet_create $block tie_split_net_$tie_cells]
        [$tie findITerm [[$driver getMTerm] getName]] connect $branch
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend new_ties $x $y $branch
      }
      $iterm disconnect
      $iterm connect $branch
    }
    puts "slew: [$net getName] tie loads at up to [format %.1f $worst] ps, [llength $slow] loads to [expr {[llength $new_ties] / 3}] new tie cells"
    continue
  }
  set driver_slew [pin_slew $driver_pin]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set resizable [expr {![$inst isDoNotTouch] && ![regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP|TIE)} $master]
                       && [regexp {^(.*)x([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> stem size fast suffix]}]
  if {$driver_slew > $driver_slew_limit && $resizable} {
    # Two sizes up in the same family and threshold
    set larger {}
    foreach cell [get_lib_cells ${stem}x*$suffix] {
      if {[regexp "^${stem}x(\[0-9\]+)f?$suffix\$" [get_name $cell] -> n] && $n > $size && [lsearch $larger $n] < 0} {
        lappend larger $n
      }
    }
    set larger [lsort -integer $larger]
    if {[llength $larger]} {
      set target [lindex $larger [expr {min(1, [llength $larger] - 1)}]]
      set cell [lindex [concat [get_lib_cells -quiet ${stem}x$target$suffix] [get_lib_cells -quiet ${stem}x${target}f$suffix]] 0]
      replace_cell [get_cells [$inst getName]] $cell
      incr upsized
      puts "slew: [$net getName] driver [$inst getName] $master at [format %.1f $driver_slew] ps to [get_name $cell]"
      continue
    }
  }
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
  # Slow loads far from their driver sit behind a long line, whose far end
  # stays slow however light its load: in run top_17 a
  # BUFx8 at the centre of tile_4's and tile_5's op_in_addr[0] pins, 218 um
  # from the BUFx3 driver, saw 377.6 ps at its own input. Such a buffer goes
  # halfway along instead.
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
  incr slew_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_$flavour] slewbuf_$slew_buffers]
  set branch [odb::dbNet_create $block slewnet_$slew_buffers]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation $cx $cy
  $buffer setPlacementStatus PLACED
  puts "slew: [$net getName] loads at up to [format %.1f $worst] ps, [llength $moved] of $loads loads to [$buffer getName]"
}
puts "slew: $slew_buffers buffers, $upsized drivers resized, $tie_cells tie cells"

# Port nets over the slew limit
# repair_design buffers these nets alone, every other net held by
# dont_touch. It leaves a net that case analysis holds constant, so a port
# that the func SDC holds (scan_mode, scan_en) is freed for the repair and
# held again after it.
if {[llength $port_nets]} {
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && $net ni $port_nets} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set sdc_file [open constraints/$level/func.sdc]
  set cases [regexp -all -inline {set_case_analysis ([01]) \[get_ports ([A-Za-z_0-9]+)\]} [read $sdc_file]]
  close $sdc_file
  set lifted {}
  foreach net $port_nets {
    foreach bterm [$net getBTerms] {
      foreach {all value port} $cases {
        if {$port eq [$bterm getName]} {
          unset_case_analysis [get_ports $port]
          lappend lifted $port $value
        }
      }
    }
    puts "slew: port net [$net getName] repaired alone"
  }
  repair_design -max_wire_length 100
  foreach {port value} $lifted {
    set_case_analysis $value [get_ports $port]
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Legalize new cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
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

# The new tree buffers are frozen like the rest of the tree. global_connect
# skips a dont_touch cell, so this comes after it.
foreach buffer $new_buffers {
  $buffer setDoNotTouch 1
}

# Route the changed nets
# With no net changed, the routing and the ECO stage's parasitics stand as
# they are: the router would otherwise pass over the whole block again.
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
puts "eco_patch: $changed nets changed"
if {!$full_route} {
  global_route -end_incremental -congestion_report_file $reports/congestion_eco_patch.rpt
}
if {!$changed} {
  write_db $build/5_4_eco_patch.odb
  file copy -force $build/eco.spef $build/eco_patch.spef
  puts "eco_patch: nothing to route, the ECO stage's routing and parasitics kept"
  return
}
file delete $reports/eco_patch_drc.rpt
if {$full_route} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_patch: every signal wire taken up, the block routed afresh"
  global_route -congestion_report_file $reports/congestion_eco_patch.rpt
}
# The tile's incremental route has not lost an access point in any tile
# build that we have logs for. The same-session fallback that followed a
# DRT-1231 stop here up to commit 5a7ada1 never ran in a tile build and
# left 546 and 232 markers at the top, so any router error ends the stage.
detailed_route -output_drc $reports/eco_patch_drc.rpt -verbose 1
if {![file exists $reports/eco_patch_drc.rpt]} {
  error "eco_patch: the router wrote no marker report"
}
set drc_file [open $reports/eco_patch_drc.rpt]
set markers [regexp -all {violation type} [read $drc_file]]
close $drc_file
puts "router markers: $markers"
if {![design_is_routed -verbose]} {
  error "eco_patch: unrouted nets left"
}

# The database is written before extraction, which drops the router's patches
write_db $build/5_4_eco_patch.odb

# Timing after the patch
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_patch.spef
read_spef -corner SS $build/eco_patch.spef
read_spef -corner TT $build/eco_patch.spef
read_spef -corner FF $build/eco_patch.spef
source scripts/read_constraints.tcl
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $reports/eco_patch_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $reports/eco_patch_hold_ff.rpt
# The per-corner TNS call of the other stages stopped this stage with
# "invalid command name sne" once the router had run in the session, so
# the summary uses the plain reports.
report_worst_slack -max
report_worst_slack -min
report_tns
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
puts "worst register clock slew at SS: [format %.1f $worst] ps"
report_check_types -max_slew -max_capacitance -violators
report_design_area

if {$markers} {
  error "eco_patch: $markers router markers, see $reports/eco_patch_drc.rpt"
}
