# Stitch the scan flops into chains by placed location
set block [ord::get_db_block]

# Order flops up the west half and back down the east half, in 5.4 um bands
# that alternate direction, so that a chain starts and ends at the south
# edge where its pins are.
proc chain_order {flops} {
  set band [ord::microns_to_dbu 5.4]
  set xs [lsort -integer [lmap flop $flops {lindex [$flop getLocation] 0}]]
  set split [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    if {$x < $split} {
      lappend west [list $row $along $flop]
    } else {
      lappend east [list $row [expr {-$along}] $flop]
    }
  }
  set west [lsort -integer -index 1 $west]
  set west [lsort -integer -index 0 $west]
  set east [lsort -integer -index 1 $east]
  set east [lsort -integer -decreasing -index 0 $east]
  return [lmap entry [concat $west $east] {lindex $entry 2}]
}

# The clock port that a flop's clock pin comes from, through gates and buffers
proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm A]
    }
    if {$clock_pin eq "NULL"} {
      break
    }
    set net [$clock_pin getNet]
  }
  error "scan stitch: no clock port found for [$flop getName]"
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The second stage of a synchronizer follows its first stage directly, so no
# first stage ever drives anything but its own second stage.
proc pair_synchronizers {block order} {
  set second {}
  foreach flop $order {
    if {![string match *meta* [$flop getName]]} {
      continue
    }
    # Timing-driven placement may have put buffers after the stage's
    # inverter, so buffers and inverters are followed down to the D pins.
    set nets [list [[$flop findITerm QN] getNet]]
    set loads {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend loads $inst
          }
        } elseif {[regexp {^(BUF|INV)x} $master] && [$inst findITerm Y] ne "NULL"} {
          lappend nets [[$inst findITerm Y] getNet]
        } else {
          lappend loads $inst
        }
      }
    }
    if {[llength $loads] != 1} {
      set names {}
      foreach load $loads {
        lappend names "[$load getName] ([[$load getMaster] getName])"
      }
      error "scan stitch: synchronizer [$flop getName] drives [llength $loads] cells: [join $names {, }]"
    }
    dict set second $flop [lindex $loads 0]
  }
  set partners [dict values $second]
  set paired {}
  foreach flop $order {
    if {$flop in $partners} {
      continue
    }
    lappend paired $flop
    if {[dict exists $second $flop]} {
      lappend paired [dict get $second $flop]
    }
  }
  return $paired
}

proc stitch {block chain flops} {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The RTL ties this output low until now.
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set driver [$old getFirstOutput]
    if {[llength [$old getITerms]] == 1 && $driver ne "NULL" &&
        [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  puts "scan chain $chain: [llength $flops] flops"
}

# Scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source $inst] $inst
  }
}

if {$level eq "fdd_tile"} {
  # Two chains, split at the middle of the tile
  set flops [dict get $domains core_clk]
  set xs [lsort -integer [lmap flop $flops {lindex [$flop getLocation] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    if {[lindex [$flop getLocation] 0] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  stitch $block 0 [chain_order $west]
  stitch $block 1 [chain_order $east]
} else {
  # Chains 0 to 5 run through two tiles each as the RTL wires them. The
  # top's own core_clk flops are shared out over all seven core_clk chains,
  # because the longest chain sets the shift time: chains 0 to 5 each take a
  # run of them behind their last tile, and chain 6 takes the rest. The runs
  # go behind the tiles, not in front of them, so that every tile input stays
  # as the RTL wires it: with the runs in front (commits c1c52c1 to
  # 53a5327), sign-off's equivalence and RTL checks found scan_in[0] of
  # tile_0, tile_2, ... tile_10 fed from a top flop instead of scan_in (a
  # sign-off run on run top_25). The scan_out ports are not functional
  # outputs; the RTL ties chains 6 and 7 low until here.
  # Chain 7 holds the cfg_clk flops. A tile chain holds 852 flops (runs
  # tile_19 and tile_20), and a top chain passes four of them.
  set tile_chain_flops [expr {4 * 852}]
  set order [pair_synchronizers $block [chain_order [dict get $domains core_clk]]]
  set length [expr {(6 * $tile_chain_flops + [llength $order] + 6) / 7}]
  set share [expr {max(0, $length - $tile_chain_flops)}]

  # Cut the order into runs, never between a synchronizer's two stages
  set runs {}
  set start 0
  for {set chain 0} {$chain < 6} {incr chain} {
    set end [expr {min($start + $share, [llength $order])}]
    if {$end > $start && [string match *meta* [[lindex $order $end-1] getName]]} {
      incr end
    }
    lappend runs [lrange $order $start $end-1]
    set start $end
  }
  set rest [lrange $order $start end]

  # Each run goes behind the tile chain whose last scan output is nearest to
  # the run's middle. Chain c leaves through tile 2c+1's scan_out[1]; the
  # RTL connects that pin to scan_out[c], and timing-driven placement may
  # have put buffers between them.
  set outputs {}
  for {set chain 0} {$chain < 6} {incr chain} {
    set tile [$block findInst "tile_[expr {2 * $chain + 1}]"]
    if {$tile eq "NULL"} {
      error "scan stitch: no tile_[expr {2 * $chain + 1}] for chain $chain"
    }
    set pin [$tile findITerm "scan_out\[1\]"]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set found 0
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      if {$driver eq $pin} {
        set found 1
        break
      }
      if {![regexp {^(BUF|INV)x} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {!$found} {
      error "scan stitch: scan_out\[$chain\] is not driven from [$tile getName]/scan_out\[1\]"
    }
    dict set outputs $chain $pin
  }
  foreach run $runs {
    set middle [lindex $run [expr {[llength $run] / 2}]]
    lassign [$middle getLocation] mx my
    set nearest ""
    set best 1e18
    dict for {chain pin} $outputs {
      lassign [$pin getAvgXY] - px py
      set distance [expr {abs($px - $mx) + abs($py - $my)}]
      if {$distance < $best} {
        set best $distance
        set nearest $chain
      }
    }
    set pin [dict get $outputs $nearest]
    dict unset outputs $nearest
    set out [$block findBTerm "scan_out\[$nearest\]"]
    set previous [$out getNet]
    $out disconnect

    # The port's old net now runs from the tile to the top flops. It keeps
    # no port's name, or a written netlist drives the port twice (structure
    # failed on scan_out[0] to [5] in the clean build at a578bdb).
    $previous rename "scan_chain${nearest}_tile_out"
    foreach flop $run {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${nearest}_[$flop getName]"]
        [$flop findITerm QN] connect $previous
      }
    }
    $out connect $previous
    puts "scan chain $nearest: [llength $run] top flops behind [[$pin getInst] getName]"
  }
  stitch $block 6 $rest
  stitch $block 7 [pair_synchronizers $block [chain_order [dict get $domains cfg_clk]]]
}
