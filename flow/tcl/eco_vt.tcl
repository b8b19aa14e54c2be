# Stage 5.5: threshold swaps on the routed block, timed on extracted parasitics
# Cells of one size share their layout across LVT, RVT and SLVT, so a swap
# needs no new routing. Setup paths go faster, and hold paths slower where
# their own setup slack allows.
set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Slow, typical and fast libraries in one session
# Sign-off checks hold at TT too, where the SLVT flops' hold time is the
# longest, so the swaps are judged at all three corners.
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

read_db $build/5_4_eco_patch.odb
set block [ord::get_db_block]

# Parasitics of the routing as the patch stage left it, read once for each corner
# Extracting here would drop the router's patches from the database that
# this stage writes.
read_spef -corner SS $build/eco_patch.spef
read_spef -corner TT $build/eco_patch.spef
read_spef -corner FF $build/eco_patch.spef
set ::clock_tree_built 1
source scripts/read_constraints.tcl
report_worst_slack -max
report_worst_slack -min

# Clock-tree cells and flops keep their threshold
proc swappable {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {_ASAP7_75t_(L|R|SL)$} $master] && ![regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP|TIE)} $master]
                && ![$inst isDoNotTouch]}]
}

# Setup may also take a capture flop to SLVT, whose setup time is shorter.
# The port-enabled registers had no faster cell left on their paths.
proc setup_swappable {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[swappable $inst] || ([regexp {^SDFH.*_ASAP7_75t_(L|R)$} $master] && ![$inst isDoNotTouch])}]
}

# A driver that the slew step below took to SLVT keeps it.
set ::slew_locked {}
proc swap {inst flavour} {
  if {[lsearch -exact $::slew_locked [$inst getName]] >= 0} {
    return 0
  }
  set master [[$inst getMaster] getName]
  set target [regsub {_ASAP7_75t_(L|R|SL)$} $master _ASAP7_75t_$flavour]
  if {$target eq $master} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$target] 0]
  return 1
}

proc path_insts {path} {
  set insts {}
  foreach pin [[$path path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

# Clock slew
# Sign-off holds clock pins to 60 ps at TT. A clock buffer whose sinks see
# more than 64 ps at SS (about 60 at TT) goes to SLVT, which keeps its
# footprint and drives harder. Run tile_14 had one such net at 71.7 ps (TT).
set clock_swaps 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
  }
  if {$driver ne "" && $worst > 64.0 && [string match BUF*_ASAP7_75t_L [[$driver getMaster] getName]]} {
    puts "clock net [$net getName]: [format %.1f $worst] ps at SS, [$driver getName] to SLVT"
    # The clock-tree stage froze the tree against repair (dont_touch), which
    # the top's database keeps. This swap is meant, so the freeze is lifted
    # for it alone.
    set frozen [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    incr clock_swaps [swap $driver SL]
    $driver setDoNotTouch $frozen
  }
}
puts "clock buffers to SLVT: $clock_swaps"

# Signal slew
# At the top the patch stage routes the block afresh, so a net can come out
# slower than its slew step saw it: in the build of commit 53a5327 the net
# into _38527_/A reached 323.1 ps at SS after that route, against the
# 320 ps limit. The driver of a net whose loads pass 310 ps goes to SLVT,
# which keeps its footprint and drives harder, where that lowers the net's
# worst load slew; the hold steps below then leave it at SLVT. A net that
# this cannot mend stays in the report at the end of the stage.
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc net_load_slew {sta_net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && ![$iterm isOutputSignal]} {
      set worst [expr {max($worst, [pin_slew $pin])}]
    }
  }
  return $worst
}
set slew_swaps 0
foreach sta_net [get_nets *] {
  set net [sta::sta_to_db_net $sta_net]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set worst [net_load_slew $sta_net]
  if {$worst <= 310.0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "slew: [$net getName] at [format %.1f $worst] ps has no cell driver, left"
    continue
  }
  set inst [$driver getInst]
  if {![setup_swappable $inst] || [string match *_SL [[$inst getMaster] getName]]} {
    puts "slew: [$net getName] at [format %.1f $worst] ps, driver [$inst getName] ([[$inst getMaster] getName]) has no faster flavour, left"
    continue
  }
  set was [regsub {.*_ASAP7_75t_} [[$inst getMaster] getName] {}]
  swap $inst SL
  set after [net_load_slew $sta_net]
  if {$after >= $worst} {
    swap $inst $was
    puts "slew: [$net getName] at [format %.1f $worst] ps, [$inst getName] to SLVT did not help, left"
    continue
  }
  lappend ::slew_locked [$inst getName]
  incr slew_swaps
  puts "slew: [$net getName] from [format %.1f $worst] to [format %.1f $after] ps, [$inst getName] to SLVT"
}
puts "signal-net drivers to SLVT: $slew_swaps"

# Setup: the worst path of each failing endpoint to SLVT, one cell at a time
proc setup_pass {} {
  set swaps 0
  for {set round 1} {$round <= 20} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 2]
    if {![llength $paths]} {
      break
    }
    # Paths are read out before any swap, since a new search frees them
    set candidates [lmap path $paths {lreverse [path_insts $path]}]
    set changed 0
    foreach insts $candidates {
      set choice ""
      foreach inst $insts {
        if {[swappable $inst] && ![string match *_SL [[$inst getMaster] getName]]} {
          set choice $inst
          break
        }
      }
      if {$choice eq ""} {
        foreach inst $insts {
          if {[setup_swappable $inst] && ![string match *_SL [[$inst getMaster] getName]]} {
            set choice $inst
            break
          }
        }
      }
      if {$choice ne ""} {
        incr changed [swap $choice SL]
      } else {
        # The first register along the path is the launch register
        foreach inst [lreverse $insts] {
          if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            incr changed [launch_leaf $inst]
            break
          }
        }
      }
    }
    incr swaps $changed
    if {!$changed} {
      break
    }
  }
  puts "setup swaps to SLVT: $swaps"
}

# A failing path whose cells are all SLVT already gets its launch register's
# clock buffer one flavour faster, so that the register launches earlier.
# In the build of commit 53a5327 the reset synchronizer u_west_reset.sync_n
# to solver_out_valid missed by 4.7 ps at SS with every cell SLVT, behind a
# BUFx2 (LVT) that the clock-tree stage had hung for that port register.
# The swap stays only where setup gets better, the design's total hold
# miss no worse and, at the top, every port register within 80% of its
# limit of the mean clock arrival.
proc launch_leaf {launch} {
  set clock_pin [$launch findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return 0
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set leaf [$driver getInst]
  set master [[$leaf getMaster] getName]
  if {![regexp {^BUF.*_ASAP7_75t_(L|R)$} $master -> was]} {
    return 0
  }
  set faster [dict get {R L L SL} $was]
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [hold_tns]
  set frozen [$leaf isDoNotTouch]
  $leaf setDoNotTouch 0
  swap $leaf $faster
  set keep [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] > $tns
                  && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $wns && [hold_tns] >= $hold}]
  if {$keep && [info procs port_offsets] ne ""} {
    set keep [expr {[worst_offset [port_offsets core_clk]] <= $::port_threshold}]
  }
  if {!$keep} {
    swap $leaf $was
  } else {
    puts "setup: launch leaf [$leaf getName] of [$launch getName] to $faster"
  }
  $leaf setDoNotTouch $frozen
  return $keep
}

# Hold: a faster capture flop or capture leaf
# SDFHx1's SLVT view has a shorter hold time at FF than its LVT view and a
# shorter setup time at SS. On the broadcast_q registers (run tile_16) it
# took hold at FF from -1.7 to +0.5 ps and gave setup at SS 4 ps, where any
# slower cell on the valid path broke setup. At SS and TT the SLVT hold time
# is the longer one, by 2 to 3 ps. At the top (run top_15) the scan input of
# u_spine.tile_in_valid[4] missed hold at FF by 3.6 ps; a probe took it to
# +2.1 ps with its leaf clock buffer in SLVT and the flop in LVT, setup
# unchanged. Each faster flavour is tried, and the best one stays only where
# the endpoint's hold gets better in this session at every corner loaded,
# the design's total hold miss gets no larger (a faster flop also launches
# earlier), and setup gets no worse.
proc hold_tns {} {
  return [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
}
# A hold swap may take setup down to 2 ps, not to 0 (see the margins below).
proc setup_ok {wns tns} {
  return [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= min($wns, 2.0)
                && [sta::time_sta_ui [sta::total_negative_slack_cmd max]] >= $tns}]
}
proc best_hold_flavour {inst pin flavours} {
  set master [[$inst getMaster] getName]
  set was [regsub {.*_ASAP7_75t_} $master {}]
  set frozen [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set best $was
  set best_hold [get_property $pin slack_min]
  set best_tns [hold_tns]
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  foreach flavour $flavours {
    if {$flavour eq $was} {
      continue
    }
    swap $inst $flavour
    set hold [get_property $pin slack_min]
    if {$hold > $best_hold && [hold_tns] >= $best_tns && [setup_ok $wns $tns]} {
      set best $flavour
      set best_hold $hold
      set best_tns [hold_tns]
    }
    swap $inst $was
  }
  swap $inst $best
  $inst setDoNotTouch $frozen
  return [expr {$best ne $was}]
}
proc hold_endpoints {} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 300 -endpoint_path_count 1 -slack_max 1] {
    lappend endpoints [get_full_name [$path pin]]
  }
  return $endpoints
}
# One pass of the three hold steps: faster capture flops, faster capture
# leaves, slower logic. A step can leave an endpoint that an earlier step
# would now mend (run tile_17 trial: broadcast_q[27] at -1.2 ps after one
# pass, +1.6 ps with its flop in SLVT), so the passes repeat while hold
# misses and the last pass changed a cell.
proc hold_pass {} {
  set total 0
  set swaps 0
  foreach name [hold_endpoints] {
    set pin [get_pins $name]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![regexp {^SDFH.*_ASAP7_75t_(L|R)$} [[$inst getMaster] getName]]} {
      continue
    }
    incr swaps [best_hold_flavour $inst $pin {L SL}]
  }
  puts "hold swaps of capture flops to a faster flavour: $swaps"
  incr total $swaps

  # The leaf buffer that clocks a failing capture flop, where the flop alone
  # was not enough. It is part of the frozen tree, so the freeze is lifted
  # for this swap alone, and it stays a leaf of the same size.
  set swaps 0
  foreach name [hold_endpoints] {
    set pin [get_pins $name]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    # A flop's clock pin is CLK, an SRAM macro's is clk. An SRAM input
    # whose path is all RVT has no slower flavour left (run top_25:
    # u_ii0.u_macro/wd_in[27] at -0.5 ps at FF), so its macro's own leaf is
    # tried too.
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      set clock [$inst findITerm clk]
    }
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF.*_ASAP7_75t_(L|R)$} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    incr swaps [best_hold_flavour [$driver getInst] $pin {L SL}]
  }
  puts "hold swaps of capture leaf buffers to a faster flavour: $swaps"
  incr total $swaps

  # Hold: one flavour slower (SLVT to LVT, LVT to RVT) near the endpoint,
  # kept only where setup stays met and the endpoint's hold gets better (a
  # slower capture flop can have the longer hold time). SLVT to RVT on an
  # AO21 cost 13 ps at SS for 3 ps at FF.
  set swaps 0
  for {set round 1} {$round <= 10} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 300 -endpoint_path_count 1 -slack_max 1]
    if {![llength $paths]} {
      break
    }
    set candidates [lmap path $paths {list [get_full_name [$path pin]] [lreverse [path_insts $path]]}]
    set changed 0
    foreach candidate $candidates {
      lassign $candidate endpoint insts
      set pin [get_pins $endpoint]
      # Logic first, the capture flop last
      set ordered {}
      foreach inst $insts {
        if {[swappable $inst]} {
          lappend ordered $inst
        }
      }
      foreach inst $insts {
        if {![swappable $inst] && [string match SDFH* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
          lappend ordered $inst
        }
      }
      foreach inst $ordered {
        set master [[$inst getMaster] getName]
        if {[string match *_R $master]} {
          continue
        }
        set was [regsub {.*_ASAP7_75t_} $master {}]
        set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
        set hold [get_property $pin slack_min]
        swap $inst [dict get {SL L L R} $was]
        if {![setup_ok $wns $tns] || [get_property $pin slack_min] <= $hold} {
          swap $inst $was
          continue
        }
        incr changed
        break
      }
    }
    incr swaps $changed
    if {!$changed} {
      break
    }
  }
  puts "hold swaps to a slower flavour: $swaps"
  incr total $swaps
  return $total
}

proc hold_passes {} {
  for {set pass 1} {$pass <= 4} {incr pass} {
    if {![llength [hold_endpoints]]} {
      break
    }
    puts "hold pass $pass"
    if {![hold_pass]} {
      break
    }
  }
  for {set round 1} {$round <= 3} {incr round} {
    if {![llength [hold_endpoints]]} {
      break
    }
    set swaps [clock_path_hold]
    puts "hold swaps on the capture clock path above the leaf, round $round: $swaps"
    if {!$swaps} {
      break
    }
  }
}

# Hold: the capture clock path above the leaf
# Where the passes above leave a miss, a clock buffer or clock gate further
# up the capture clock path gets a faster flavour. In the clean build at
# a578bdb the scan inputs of u_spine.tile_in_data[159] and [154] missed hold
# at FF by 1.75 and 0.78 ps after the patch stage's reroute, behind an
# all-RVT data path and an SLVT leaf. A probe on that database took both
# above +1.8 ps with the spine's clock gate _44353_ in LVT, setup and every
# other hold endpoint no worse. The keep rules are the capture leaf's, and
# at the top every port register also stays within its limit of the mean
# clock arrival. The tile ends its passes with no miss, so this step does
# not reach it.
proc clock_path_hold {} {
  set swaps 0
  foreach name [hold_endpoints] {
    set pin [get_pins $name]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      set clock [$inst findITerm clk]
    }
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$clock getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    set cell [[[$clock getNet] getFirstOutput] getInst]
    for {set level 1} {$level <= 4} {incr level} {
      set input [$cell findITerm A]
      if {$input eq "NULL"} {
        set input [$cell findITerm CLK]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
        break
      }
      set cell [[[$input getNet] getFirstOutput] getInst]
      set master [[$cell getMaster] getName]
      if {![regexp {^(BUF|ICG).*_ASAP7_75t_(L|R)$} $master]} {
        continue
      }
      if {![best_hold_flavour $cell $pin {L SL}]} {
        continue
      }
      if {[info procs port_offsets] ne "" && [worst_offset [port_offsets core_clk]] > $::port_threshold} {
        set frozen [$cell isDoNotTouch]
        $cell setDoNotTouch 0
        swap $cell [regsub {.*_ASAP7_75t_} $master {}]
        $cell setDoNotTouch $frozen
        continue
      }
      puts "hold: [$cell getName] to [regsub {.*_ASAP7_75t_} [[$cell getMaster] getName] {}] for $name"
      incr swaps
      if {[get_property $pin slack_min] >= 1.0} {
        break
      }
    }
  }
  return $swaps
}

# Port budgets as sign-off counts them at SS
# The SDC counts port budgets from the register nearest the mean clock
# arrival. With SS, TT and FF loaded that register is the one nearest the
# mean at every corner, while sign-off checks setup at SS with the SS mean
# alone. In the build of commit 53a5327 the two choices lay 6.3 ps apart:
# this stage passed u_west_reset.sync_n to solver_out_valid at +1.6 ps,
# and sign-off failed it at -4.7 ps, as did OpenSTA with SS alone on the
# same database. At the top the register nearest the SS mean, measured
# after the clock swaps above, is therefore named as the reference, the way
# flat timing names the views' reference, and the SDC is read again. The
# tile keeps its signed-off path.
proc ss_reference {} {
  set references {}
  foreach clock {core_clk cfg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means SS]} {
      error "eco_vt: no SS mean clock arrival for $clock"
    }
    set mean [dict get $means SS]
    set ranked {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name] || ![dict exists [dict get $rising $name] SS]} {
        continue
      }
      set offset [expr {abs([dict get [dict get $rising $name] SS] - $mean)}]
      lappend ranked [list $offset [get_full_name $pin]]
    }
    if {![llength $ranked]} {
      error "eco_vt: no register reached by $clock on a rising edge"
    }
    dict set references $name [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  }
  return $references
}
if {$level eq "godwit_fdd"} {
  set ::port_reference [ss_reference]
  puts "port reference registers at SS: $::port_reference"
  source scripts/read_constraints.tcl
  report_worst_slack -max
}

# The level's own steps, on the clock tree
if {[file exists flow/$level/eco_vt.tcl]} {
  source flow/$level/eco_vt.tcl
}

# Margins for this session's timing
# After many swaps, this session's incremental timing read up to 0.9 ps
# better than a fresh session on the written database (run tile_17 trial:
# setup +1.0 against +0.13 ps, hold +0.2 against -0.01 ps; reading the
# SPEF again did not change the figures). The swaps therefore hold setup
# to 2 ps and treat hold under 1 ps as a miss.
setup_pass
hold_passes

# The hold steps may have moved a leaf, so the reference is taken again for
# the figures below, as sign-off will take it.
if {$level eq "godwit_fdd"} {
  set ::port_reference [ss_reference]
  puts "port reference registers at SS after the swaps: $::port_reference"
  source scripts/read_constraints.tcl
}

# Timing after the swaps
set reports $build/reports
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $reports/eco_vt_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $reports/eco_vt_hold_ff.rpt
foreach corner {SS TT FF} {
  set scene [sta::find_scene $corner]
  puts "$corner setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
  puts "$corner setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]"
  puts "$corner hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
}
report_check_types -max_slew -max_capacitance -violators
report_design_area

write_db $build/5_5_eco_vt.odb
