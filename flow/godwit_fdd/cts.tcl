# godwit_fdd tree fixes, on the built tree before repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock NDRs on the tree's own layers only
# Below M4 the NDR nets have only pin stacks, which the router draws at default
# spacing but, read back from the database, checks at the NDR's double spacing.
# In run top_20 this left about 380 M1 and M2 markers at BUFx12 and ICG pins
# that the patch stage's incremental passes could not rip up.
foreach ndr [$block getNonDefaultRules] {
  foreach name {M1 M2 M3} {
    set layer [[ord::get_db_tech] findLayer $name]
    set rule [$ndr getLayerRule $layer]
    if {$rule ne "NULL"} {
      $rule setSpacing [$layer getSpacing]
    }
  }
}
set balance_tolerance 12e-12
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set bypass_masters [lmap name {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} {[ord::get_db] findMaster $name}]
set bypass_count 0

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {*DF*} $master] || [string match {SDF*} $master]}]
}

proc clocks_registers {leaf} {
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[is_register [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Leaves of one tree, named clkbuf_leaf_N_TREE by the tree builder
proc tree_leaves {tree} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "clkbuf_leaf_*_$tree" [$inst getName]] && [clocks_registers $inst]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc reconnect_clock {inst leaf} {
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect [[$leaf findITerm Y] getNet]
}

# Tile clock pins
# The tree builder hangs up to three tiles on one leaf. In run top_20
# tile_11's clock pin was 92 um of wire from its leaf and saw 115.5 ps of
# slew at SS, which made its outputs 18.7 ps later than its view says. Each
# tile gets a buffer of its own at its clock pin, of its leaf's size and fed
# where the leaf is fed, as the SRAMs do. A leaf left with no load goes.
# (The builder's own one-tile clusters, -macro_clustering_size 1, crashed
# while it wrote the tree.)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "fdd_tile"} {
    continue
  }
  set iterm [$inst findITerm core_clk]
  set leaf [clock_driver [$iterm getNet]]
  if {$leaf eq "" || [$leaf findITerm A] eq "NULL"} {
    error "cts: [$inst getName]/core_clk has no buffer driving it"
  }
  set feed [[$leaf findITerm A] getNet]
  set name [$inst getName]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lassign [$iterm getAvgXY] - x y
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lassign [$leaf getLocation] lx ly
  puts "$name/core_clk: own [[$leaf getMaster] getName] fed from [$feed getName],\
    [format %.1f [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]] um from [$leaf getName]"
  if {[llength [$old getITerms]] == 1} {
    puts "[$leaf getName] drives nothing now, removed"
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $old
  }
}
detailed_placement

# Registers on trunk nets
# The tree builder can leave a register on a net of an upper level. In run
# top_14 u_spine.tile_in_valid[5] hung on clknet_4_15_0_core_clk_regs about
# 150 um of routed wire from its BUFx12, and its clock slew at TT was
# 138.8 ps against 60 ps. Such a register moves to the nearest leaf.
set moved 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {![regexp {^clknet_[0-9]+_[0-9]+_[0-9]+_(.+)$} [$net getName] -> tree]} {
    continue
  }
  # A trunk net drives buffers of the tree; a gated group's small tree has
  # no leaf level, and its registers on level nets are its sinks.
  set trunk 0
  foreach load [$net getITerms] {
    if {[string match clkbuf_* [[$load getInst] getName]] && ![$load isOutputSignal]} {
      set trunk 1
    }
  }
  if {!$trunk} {
    continue
  }
  set nearest ""
  foreach leaf [tree_leaves $tree] {
    if {$nearest eq "" || [distance $leaf $inst] < [distance $nearest $inst]} {
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    puts "trunk sink [$inst getName] on [$net getName]: its tree has no register leaf, left"
    continue
  }
  puts "trunk sink [$inst getName] moved from [$net getName] to [$nearest getName],\
    [format %.1f [expr {[distance $nearest $inst] / double($dbu)}]] um away"
  reconnect_clock $inst $nearest
  incr moved
}
puts "trunk sinks moved: $moved"

# Port registers
# The port budgets count from the mean clock arrival of all registers, and
# sign-off wants every port register within 5% of the period of it. The tree
# builder balances each clock gate as one sink, so in run top_14 at SS (mean
# 567 ps) the stream input registers behind their gate came at 521 ps, the
# chain end u_csr_block.access_wdata[3] at 501 ps and five stream control
# registers at 615 to 618 ps. Arrivals are taken at SS, where the tree's
# spread is largest. scan_en, scan_mode and the clocks reach every register
# and are left out. The reset pins are timed inputs, and their registers are
# the synchronizers, which sign-off's check counts as port registers.
set data_inputs [get_ports {solver_in_valid solver_in_data[*] solver_in_last solver_out_ready scan_in[*] core_rst_n cfg_rst_n}]
set data_outputs [get_ports {solver_in_ready solver_out_valid solver_out_data[*] solver_out_last scan_out[*]}]

proc port_registers {inputs outputs} {
  set found {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set found [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      dict set found [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
  return [dict keys $found]
}

# {clock {instance seconds}} at SS, and each clock's mean over all registers
proc arrivals {} {
  estimate_parasitics -placement
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $corners SS]} {
        dict set found $clock [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners SS]
      }
    }
  }
  return $found
}

# One register's arrival at SS, after a change to the tree
proc arrival_of {name clock} {
  return [mean_arrival [list $name] $clock]
}

# Mean arrival at SS of a few registers, with one parasitics estimate
# The largest distance at SS of some registers from a target, with one
# parasitics estimate
proc worst_distance {names clock target} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set worst 0.0
  foreach name $names {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} {
      error "cts: no clock pin on $name"
    }
    set time [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock SS]
    set worst [expr {max($worst, abs($time - $target))}]
  }
  return $worst
}

# Clock nets one to three levels above a buffer's input
proc feeds_above {inst} {
  set feeds {}
  set net [[$inst findITerm A] getNet]
  for {set up 1} {$up <= 3 && $net ne "NULL"} {incr up} {
    lappend feeds $net
    set driver [clock_driver $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $feeds
}

# Hang clock pins on a buffer of their own, with the feed and drive that
# bring the registers of names nearest the target without taking any port
# register (ports) further from it than before. Puts the pins back if
# nothing is better.
proc rehang {pins feeds names ports clock target location} {
  global bypass_masters bypass_count
  set block [ord::get_db_block]
  set old_nets [lmap pin $pins {$pin getNet}]
  set before [worst_distance $names $clock $target]
  set ceiling [expr {max([worst_distance $ports $clock $target], $before) + 0.1e-12}]
  set buffer [odb::dbInst_create $block [lindex $bypass_masters 1] port_bypass_$bypass_count]
  set out [odb::dbNet_create $block port_bypass_net_$bypass_count]
  incr bypass_count
  $out setSigType CLOCK
  [$buffer findITerm Y] connect $out
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  foreach pin $pins {
    $pin disconnect
    $pin connect $out
  }
  set best [list "" $before]
  foreach feed $feeds {
    foreach master $bypass_masters {
      $buffer swapMaster $master
      [$buffer findITerm A] connect $feed
      set now [worst_distance $names $clock $target]
      if {$now < [lindex $best 1] && [worst_distance $ports $clock $target] <= $ceiling} {
        set best [list $feed $now $master]
      }
      [$buffer findITerm A] disconnect
    }
  }
  lassign $best feed now master
  if {$feed eq ""} {
    foreach pin $pins net $old_nets {
      $pin disconnect
      $pin connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
    return [list "" $before $before]
  }
  $buffer swapMaster $master
  [$buffer findITerm A] connect $feed
  return [list "[$buffer getName] ([$master getName]) from [$feed getName]" $before $now]
}

proc mean_arrival {names clock} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set times {}
  foreach name [lrange $names 0 3] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} {
      error "cts: no clock pin on $name"
    }
    lappend times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock SS]
  }
  return [mean $times]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The gate above a register: up its clock net through buffers to an ICG
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Registers below a gate, through its buffers
proc gated_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend found [$inst getName]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# One more buffer between a clock pin and its net: a chain grows at its end
set delay_count 0
proc add_clock_delay {iterm} {
  global delay_count delay_master
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] - x y
  set buffer [odb::dbInst_create $block $delay_master port_delay_$delay_count]
  set out [odb::dbNet_create $block port_delay_net_$delay_count]
  incr delay_count
  $out setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $iterm connect $out
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
}

set times [arrivals]
set ports [port_registers $data_inputs $data_outputs]
dict for {clock registers} $times {
  set ports_here [lmap name $ports {expr {[dict exists $registers $name] ? $name : [continue]}}]
  if {![llength $ports_here]} {
    continue
  }
  set target [mean [dict values $registers]]
  puts "$clock: [llength $ports_here] port registers, mean arrival of [dict size $registers] registers\
    [format %.1f [expr {$target * 1e12}]] ps at SS"

  # Early port registers
  # A gate whose registers are mostly port registers gets a buffer chain in
  # front of its clock pin, any other early port register a chain of its own.
  set groups {}
  set singles {}
  foreach name $ports_here {
    if {[dict get $registers $name] >= $target - $balance_tolerance} {
      continue
    }
    set gate [clock_gate [$block findInst $name]]
    if {$gate ne ""} {
      set below [gated_registers $gate]
      set at_ports [llength [lmap r $below {expr {$r in $ports_here ? $r : [continue]}}]]
      if {2 * $at_ports >= [llength $below]} {
        dict lappend groups [$gate getName] $name
        continue
      }
    }
    lappend singles $name
  }
  set items {}
  dict for {gate names} $groups {
    lappend items [list [[$block findInst $gate] findITerm CLK] $names "gate $gate"]
  }
  foreach name $singles {
    lappend items [list [[$block findInst $name] findITerm CLK] [list $name] "register $name"]
  }
  foreach item $items {
    lassign $item iterm names what
    set before [mean [lmap n $names {dict get $registers $n}]]
    set added 0
    while {$added < 12} {
      set now [mean_arrival $names $clock]
      if {$now >= $target - 0.5 * $balance_tolerance} {
        break
      }
      add_clock_delay $iterm
      incr added
    }
    set times [arrivals]
    set registers [dict get $times $clock]
    set after [mean [lmap n $names {dict get $registers $n}]]
    puts "$what: [llength $names] early port registers from [format %.1f [expr {$before * 1e12}]] to\
      [format %.1f [expr {$after * 1e12}]] ps with $added buffers"
  }

  # Late gates
  # A gate whose registers are mostly port registers and late hangs on a
  # buffer of its own, fed one to three levels above its present driver. In
  # a trial the 128 solver_out_data registers behind one gate came 20 ps
  # late, and buffers hung on the gate's own output for some of them made
  # the gate slower for all (up to 55 ps late after repair).
  set registers [dict get [arrivals] $clock]
  set late_gates {}
  foreach name $ports_here {
    if {[dict get $registers $name] <= $target + $balance_tolerance} {
      continue
    }
    set gate [clock_gate [$block findInst $name]]
    if {$gate ne ""} {
      dict set late_gates [$gate getName] 1
    }
  }
  foreach gate_name [dict keys $late_gates] {
    set gate [$block findInst $gate_name]
    set below [gated_registers $gate]
    set at_ports [lmap r $below {expr {$r in $ports_here ? $r : [continue]}}]
    if {2 * [llength $at_ports] < [llength $below]} {
      continue
    }
    set driver [clock_driver [[$gate findITerm CLK] getNet]]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      puts "late gate $gate_name: no buffer drives its clock, left"
      continue
    }
    lassign [rehang [list [$gate findITerm CLK]] [feeds_above $driver] $at_ports $ports_here $clock $target \
      [$gate getLocation]] how before now
    puts "late gate $gate_name, [llength $at_ports] port registers: [expr {$how eq {} ? {left} : $how}],\
      at most [format %.1f [expr {$before * 1e12}]] ps from the mean before, [format %.1f [expr {$now * 1e12}]] ps after"
  }

  # Late port registers
  # Each moves to the leaf within 60 um whose registers come nearest the mean.
  set registers [dict get [arrivals] $clock]
  foreach name $ports_here {
    set late [dict get $registers $name]
    if {$late <= $target + $balance_tolerance} {
      continue
    }
    set inst [$block findInst $name]
    set current [clock_driver [[$inst findITerm CLK] getNet]]
    if {$current eq "" || ![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$current getName] -> tree]} {
      puts "late port register $name: not on a leaf, left"
      continue
    }
    set best ""
    foreach leaf [tree_leaves $tree] {
      if {[distance $leaf $inst] > 60 * $dbu} {
        continue
      }
      set sinks {}
      foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        set sink [$iterm getInst]
        if {[dict exists $registers [$sink getName]]} {
          lappend sinks [dict get $registers [$sink getName]]
        }
      }
      if {![llength $sinks]} {
        continue
      }
      set error [expr {abs([mean $sinks] - $target)}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $leaf $error]
      }
    }
    if {$best eq "" || [lindex $best 0] eq $current} {
      puts "late port register $name at [format %.1f [expr {$late * 1e12}]] ps: no nearer leaf within 60 um"
      continue
    }
    reconnect_clock $inst [lindex $best 0]
    puts "late port register $name moved from [$current getName] to [[lindex $best 0] getName]:\
      [format %.1f [expr {$late * 1e12}]] to [format %.1f [expr {[arrival_of $name $clock] * 1e12}]] ps"
  }

  # Late port registers that no leaf serves
  # Registers still more than one tolerance late hang, with the others of
  # their leaf that are late, on a buffer of their own, fed from a net one to
  # three levels above the leaf. The feed and the buffer's drive (BUFx2 to
  # BUFx8) are the pair that brings them nearest the mean. In a trial of run
  # top_16 u_stream_in.beat_first_row and ready_q stayed at 656.7 ps against
  # a mean of 602.2 ps at SS (54.4 ps, the limit is 44.4) on every leaf
  # within 60 um. In run top_20 a BUFx4 alone left u_stream_out.skid_valid
  # 24.4 ps late, which routing made 44.6 ps: one level up with a BUFx4 was
  # too early, the leaf's own feed too late.
  set registers [dict get [arrivals] $clock]
  set bypass {}
  foreach name $ports_here {
    if {[dict get $registers $name] <= $target + $balance_tolerance} {
      continue
    }
    set leaf [clock_driver [[[$block findInst $name] findITerm CLK] getNet]]
    if {$leaf eq "" || [$leaf findITerm A] eq "NULL"} {
      puts "late port register $name: no buffer drives its clock, left"
      continue
    }
    dict lappend bypass [$leaf getName] $name
  }
  dict for {leaf_name names} $bypass {
    set leaf [$block findInst $leaf_name]
    set cx 0
    set cy 0
    foreach name $names {
      lassign [[$block findInst $name] getLocation] x y
      incr cx $x
      incr cy $y
    }
    set location [list [expr {$cx / [llength $names]}] [expr {$cy / [llength $names]}]]
    set pins [lmap name $names {[$block findInst $name] findITerm CLK}]
    lassign [rehang $pins [feeds_above $leaf] $names $ports_here $clock $target $location] how before now
    puts "late port registers [join $names {, }] on $leaf_name: [expr {$how eq {} ? {left} : $how}],\
      at most [format %.1f [expr {$before * 1e12}]] ps from the mean before, [format %.1f [expr {$now * 1e12}]] ps after"
  }

  set registers [dict get [arrivals] $clock]
  set spread [lmap name $ports_here {expr {abs([dict get $registers $name] - $target)}}]
  puts "$clock: port registers at most [format %.1f [expr {[tcl::mathfunc::max {*}$spread] * 1e12}]] ps\
    from the mean at SS"
}
global_connect
detailed_placement
estimate_parasitics -placement

# Tile clock pins
# Each tile has a leaf of its own at its clock pin. The slew at each pin,
# at SS on placement parasitics, is listed for the record.
foreach pin [get_pins tile_*/core_clk] {
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  lassign [$iterm getAvgXY] - px py
  lassign [[$driver getInst] getLocation] dx dy
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  puts "[get_full_name [get_cells -of_objects $pin]]: clock pin [format %.1f $slew] ps at SS,\
    [[$driver getInst] getName] [format %.1f [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}]] um away,\
    [expr {[llength [[$iterm getNet] getITerms]] - 1}] sinks on its net"
}
