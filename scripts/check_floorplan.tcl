# Hold a placed database and the flow's settings to the floorplan and scan
# targets. The database is named by PLACED, the level by LEVEL.
set placed $::env(PLACED)
if {![file exists $placed]} {
  error "check_floorplan: $placed not found"
}
source flow/tcl/load.tcl
read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc fault {text} {
  upvar faults faults
  lappend faults $text
  puts "FLOORPLAN FAIL: $text"
}

# Targets by level
set targets {
  fdd_tile {utilization 54 top_layer M6 chains {0 1} pin_layers {M5}}
  godwit_fdd {utilization 52 top_layer M7 chains {6 7} pin_layers {M4 M5}}
}
set target [dict get $targets $level]

# Routing layers in the flow's own settings and in the database
if {$top_layer ne [dict get $target top_layer]} {
  fault "flow routes signals up to $top_layer, target [dict get $target top_layer]"
}
set highest [[[ord::get_db_tech] findLayer [dict get $target top_layer]] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $highest} {
          fault "pin [$bterm getName] is above [dict get $target top_layer]"
        }
      }
    }
  }
}

# Utilization: cells, taps and macros over the core
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {abs($utilization - [dict get $target utilization]) > 4.0} {
  fault [format "utilization %.1f%%, target %d%% within 4 points" $utilization [dict get $target utilization]]
}
puts [format "utilization %.1f%%, core %.2f x %.2f um" $utilization [um [$core dx]] [um [$core dy]]]

# Pins: side and layer
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    fault "pin $name is not placed"
    continue
  }
  set layer [[$box getTechLayer] getName]
  if {$layer ni [dict get $target pin_layers]} {
    fault "pin $name is on $layer"
  }
  set on_south [expr {[$box yMin] == [$die yMin]}]
  set on_west [expr {[$box xMin] == [$die xMin]}]
  if {$level eq "fdd_tile"} {
    if {!$on_south} {
      fault "pin $name is not on the south edge"
    }
  } elseif {[string match solver_* $name] || $name eq "core_rst_n"} {
    if {!$on_west} {
      fault "pin $name is not on the west edge"
    }
  } else {
    if {!$on_south || abs([$box xMin] - ([$die xMin] + [$die xMax]) / 2) > 60 * $dbu} {
      fault "pin $name is not at the middle of the south edge"
    }
  }
}

# Macros and the keep-out (top only)
if {$level eq "godwit_fdd"} {
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fdd_tile"} {
      lappend tiles $inst
    } elseif {[string match fakeram_* $master]} {
      lappend srams $inst
    }
  }
  if {[llength $tiles] != 12 || [llength $srams] != 8} {
    fault "[llength $tiles] tiles and [llength $srams] SRAMs, target 12 and 8"
  }

  # Tiles: two rows of six, pin edges facing the band, channels of 12 um at most
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set rows {north {} south {}}
  foreach tile $tiles {
    set box [$tile getBBox]
    set orient [$tile getOrient]
    if {[$box yMin] > $middle_y} {
      dict lappend rows north $tile
      if {$orient ne "R0"} {
        fault "[$tile getName] in the north row is $orient, its pin edge must face south"
      }
    } else {
      dict lappend rows south $tile
      if {$orient ne "MX"} {
        fault "[$tile getName] in the south row is $orient, its pin edge must face north"
      }
    }
  }
  set band {}
  dict for {row members} $rows {
    if {[llength $members] != 6} {
      fault "$row row holds [llength $members] tiles"
      continue
    }
    set sorted [lsort -integer -index 0 [lmap tile $members {list [[$tile getBBox] xMin] $tile}]]
    for {set column 1} {$column < 6} {incr column} {
      set left [[lindex $sorted [expr {$column - 1}] 1] getBBox]
      set right [[lindex $sorted $column 1] getBBox]
      set channel [um [expr {[$right xMin] - [$left xMax]}]]
      if {$channel > 12.0} {
        fault [format "channel of %.1f um between tile columns %d and %d" $channel $column [expr {$column + 1}]]
      }
    }
    dict set band $row [lmap entry $sorted {[lindex $entry 1] getBBox}]
  }
  set band_low [tcl::mathfunc::max {*}[lmap box [dict get $band south] {$box yMax}]]
  set band_high [tcl::mathfunc::min {*}[lmap box [dict get $band north] {$box yMin}]]
  set band_height [um [expr {$band_high - $band_low}]]
  if {$band_height < 60.0 || $band_height > 100.0} {
    fault [format "spine band is %.1f um high, target 60 to 100" $band_height]
  }

  # SRAMs: two columns at the west end, pin edges facing each other
  set columns [lsort -unique -integer [lmap sram $srams {[$sram getBBox] xMin}]]
  if {[llength $columns] != 2} {
    fault "SRAMs stand in [llength $columns] columns, target 2"
  } else {
    foreach sram $srams {
      set west_column [expr {[[$sram getBBox] xMin] == [lindex $columns 0]}]
      set facing [expr {$west_column ? "MY" : "R0"}]
      if {[$sram getOrient] ne $facing} {
        fault "[$sram getName] is [$sram getOrient], its pin edge must face the channel ($facing)"
      }
      if {[[$sram getBBox] xMax] > [[lindex [dict get $band north] 0] xMin]} {
        fault "[$sram getName] is not west of the tiles"
      }
    }
  }

  # Keep-out: 25 x 25 um in the band, east of centre, between tile columns 4 and 5
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([um [$box getDX]] - 25.0) > 0.1 || abs([um [$box getDY]] - 25.0) > 0.1} {
      continue
    }
    set found 1
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set fourth [lindex [dict get $band north] 3]
    set fifth [lindex [dict get $band north] 4]
    if {[$box yMin] < $band_low || [$box yMax] > $band_high} {
      fault "keep-out is not inside the spine band"
    }
    if {$centre_x < [$fourth xMax] - 15 * $dbu || $centre_x > [$fifth xMin] + 15 * $dbu ||
        $centre_x <= ([$die xMin] + [$die xMax]) / 2} {
      fault "keep-out is not east of centre between tile columns 4 and 5"
    }
    set layers {}
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax] &&
          [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $layers} {
        fault "keep-out has no routing blockage on $layer"
      }
    }
    foreach inst [$block getInsts] {
      set shape [$inst getBBox]
      if {[$shape xMin] < [$box xMax] && [$box xMin] < [$shape xMax] &&
          [$shape yMin] < [$box yMax] && [$box yMin] < [$shape yMax]} {
        fault "[$inst getName] lies in the keep-out"
        break
      }
    }
  }
  if {!$found} {
    fault "no 25 x 25 um keep-out"
  }

  # Supply grid over the macros: no followpin rail on M1 or M2 crosses a
  # tile or an SRAM, and no top strap below M7 crosses a tile, whose own
  # wires fill M1 to M6. Vias down to the macros' supply pins are allowed.
  set macros [concat $tiles $srams]
  set crossing {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer ni {M1 M2 M3 M4 M5 M6}} {
          continue
        }
        foreach macro $macros {
          if {$layer ni {M1 M2} && [[$macro getMaster] getName] ne "fdd_tile"} {
            continue
          }
          set box [$macro getBBox]
          if {[$wire xMin] < [$box xMax] && [$box xMin] < [$wire xMax] &&
              [$wire yMin] < [$box yMax] && [$box yMin] < [$wire yMax]} {
            dict incr crossing "[$net getName] $layer [$macro getName]"
          }
        }
      }
    }
  }
  dict for {key count} $crossing {
    lassign $key net layer macro
    fault "$count $net shapes on $layer cross $macro"
  }
  puts "supply shapes below M7 over the macros: [llength [dict keys $crossing]] net, layer and macro pairs"
}

# Scan chains
# Follow each chain from its scan_in pin through SI and QN to its scan_out
# pin, passing the buffers that port buffering and repair put in.
proc next_in_chain {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
      if {[string match tile_* [$inst getName]] && [string match scan_in* $pin]} {
        return [list tile [$inst getName]/$pin]
      }
    }
  }
  return {}
}
# Scan flops from a net up to the next stage that is not a scan flop
proc follow_chain {net} {
  set order {}
  while {[llength $order] < 100000} {
    lassign [next_in_chain $net] kind next
    if {$kind ne "flop"} {
      break
    }
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
  return [list $order $kind $next]
}

proc check_synchronizers {chain order} {
  if {[llength $order] && [string match *meta* [[lindex $order end] getName]]} {
    fault "chain $chain ends on the synchronizer stage [[lindex $order end] getName]"
  }
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    set flop [lindex $order $index]
    if {[string match *meta* [$flop getName]]} {
      set after [[lindex $order [expr {$index + 1}]] getName]
      if {![string match *sync_out* $after]} {
        fault "chain $chain goes from synchronizer stage [$flop getName] to $after"
      }
    }
  }
}

set chained {}
foreach chain [dict get $target chains] {
  lassign [follow_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]] order kind next
  if {$kind ne "port" || $next ne "scan_out\[$chain\]"} {
    fault "chain $chain does not reach scan_out\[$chain\] after [llength $order] flops"
  }
  check_synchronizers $chain $order
  puts "scan chain $chain: [llength $order] flops"
  lappend chained {*}$order
}

# At the top, chains 0 to 5 enter their first tile straight from scan_in,
# as the RTL wires them, and take a run of the top's flops behind their
# last tile, tile 2c+1's scan_out[1].
if {$level eq "godwit_fdd"} {
  for {set chain 0} {$chain < 6} {incr chain} {
    lassign [follow_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]] order kind next
    if {[llength $order] || $kind ne "tile" || ![string match "tile_[expr {2 * $chain}]/scan_in*" $next]} {
      fault "scan_in\[$chain\] does not enter tile_[expr {2 * $chain}] directly ([llength $order] flops before $kind $next)"
    }
    set tile [$block findInst "tile_[expr {2 * $chain + 1}]"]
    set pin NULL
    if {$tile ne "NULL"} {
      set pin [$tile findITerm "scan_out\[1\]"]
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      fault "chain $chain: tile_[expr {2 * $chain + 1}]/scan_out\[1\] is not connected"
      continue
    }
    lassign [follow_chain [$pin getNet]] order kind next
    if {$kind ne "port" || $next ne "scan_out\[$chain\]"} {
      fault "chain $chain does not reach scan_out\[$chain\] after tile_[expr {2 * $chain + 1}] and [llength $order] flops"
    }
    check_synchronizers $chain $order
    puts "scan chain $chain: [llength $order] top flops behind tile_[expr {2 * $chain + 1}]"
    lappend chained {*}$order
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFFHQN* $master]} {
    fault "[$inst getName] is not a scan flop"
  }
}
if {[llength [lsort -unique $chained]] != $scan_flops} {
  fault "chains hold [llength [lsort -unique $chained]] of $scan_flops scan flops"
}
if {[llength $faults]} {
  error "check_floorplan $level: [llength $faults] faults"
}
puts "check_floorplan $level: PASS"
