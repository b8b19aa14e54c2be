# godwit_fdd tree fixes, on the built tree before repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balance_tolerance 12e-12
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set bypass_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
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
# spread is largest. scan_en, scan_mode, the resets and the clocks reach
# every register or a synchronizer and are left out.
set data_inputs [get_ports {solver_in_valid solver_in_data[*] solver_in_last solver_out_ready scan_in[*]}]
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
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq ""} {
    error "cts: no clock pin on $name"
  }
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock SS]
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
      set now [mean [lmap n [lrange $names 0 3] {arrival_of $n $clock}]]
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

  # Late port registers
  # Each moves to the leaf within 60 um whose registers come nearest the mean.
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
  # Registers still more than two tolerances late hang, with the others of
  # their leaf that are late, on a BUFx4 of their own, fed from a net one or
  # two levels above the leaf, whichever brings them nearest the mean. In a
  # trial of run top_16 u_stream_in.beat_first_row and ready_q stayed at
  # 656.7 ps against a mean of 602.2 ps at SS (54.4 ps, the limit is 44.4)
  # on every leaf within 60 um.
  set registers [dict get [arrivals] $clock]
  set bypass {}
  foreach name $ports_here {
    if {[dict get $registers $name] <= $target + 2 * $balance_tolerance} {
      continue
    }
    set leaf [clock_driver [[[$block findInst $name] findITerm CLK] getNet]]
    if {$leaf ne ""} {
      dict lappend bypass [$leaf getName] $name
    }
  }
  dict for {leaf_name names} $bypass {
    set leaf [$block findInst $leaf_name]
    set leaf_net [[$leaf findITerm Y] getNet]
    set feeds {}
    set net [[$leaf findITerm A] getNet]
    for {set up 1} {$up <= 2 && $net ne "NULL"} {incr up} {
      lappend feeds $net
      set driver [clock_driver $net]
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    set cx 0
    set cy 0
    foreach name $names {
      lassign [[$block findInst $name] getLocation] x y
      incr cx $x
      incr cy $y
    }
    set cx [expr {$cx / [llength $names]}]
    set cy [expr {$cy / [llength $names]}]
    set before [mean [lmap n $names {dict get $registers $n}]]
    set best [list "" [expr {abs($before - $target)}] $before]
    set buffer [odb::dbInst_create $block $bypass_master port_bypass_$bypass_count]
    set out [odb::dbNet_create $block port_bypass_net_$bypass_count]
    incr bypass_count
    $out setSigType CLOCK
    [$buffer findITerm Y] connect $out
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    foreach name $names {
      set iterm [[$block findInst $name] findITerm CLK]
      $iterm disconnect
      $iterm connect $out
    }
    foreach feed $feeds {
      [$buffer findITerm A] connect $feed
      set now [mean [lmap n $names {arrival_of $n $clock}]]
      if {abs($now - $target) < [lindex $best 1]} {
        set best [list $feed [expr {abs($now - $target)}] $now]
      }
      [$buffer findITerm A] disconnect
    }
    lassign $best feed - now
    if {$feed eq ""} {
      foreach name $names {
        set iterm [[$block findInst $name] findITerm CLK]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      puts "late port registers [join $names {, }] on $leaf_name: no feed brings them nearer, left"
      continue
    }
    [$buffer findITerm A] connect $feed
    puts "late port registers [join $names {, }] on $leaf_name: [$buffer getName] from [$feed getName],\
      [format %.1f [expr {$before * 1e12}]] to [format %.1f [expr {$now * 1e12}]] ps"
  }

  set registers [dict get [arrivals] $clock]
  set spread [lmap name $ports_here {expr {abs([dict get $registers $name] - $target)}}]
  puts "$clock: port registers at most [format %.1f [expr {[tcl::mathfunc::max {*}$spread] * 1e12}]] ps\
    from the mean at SS"
}
global_connect
detailed_placement
estimate_parasitics -placement
