# Stage 4.1: clock tree, then setup repair at SS and hold repair at SS and FF
set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
set top_layer [dict get {fdd_tile M6 godwit_fdd M7} $level]

# Slow and fast libraries in one session
# Repair is the only place where two corners share a session. Views and
# reports stay at one corner each.
define_corners SS FF
suppress_message STA 1212
foreach corner {SS FF} {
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

read_db $build/3_2_detail_place.odb
source scripts/read_constraints.tcl
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Dangling drivers
# The scan stitch moves the scan_out ports to the chain ends, but the RTL's
# tie cell and its two buffers stay behind on nets named after the ports.
# write_verilog then gives each port two drivers, so they are removed here.
set block [ord::get_db_block]
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match {TIE*} [[$inst getMaster] getName]] &&
        ![string match {BUF*} [[$inst getMaster] getName]]} {
      continue
    }
    set nets {}
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      lappend nets $net
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {[llength $nets] && !$loads} {
      puts "removing [$inst getName] ([[$inst getMaster] getName]), which drives nothing"
      odb::dbInst_destroy $inst
      foreach net $nets {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

# Clock wires on M5
# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 to M6, so M5 is the nearer figure and keeps insertion honest.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder puts SRAMs and tiles on one macro tree, which would clock
# the SRAMs well ahead of their wrappers' registers. Their clock pins are
# taken off here and hung on the nearest register leaf once the tree is built.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# Tree
# The tiles' Liberty gives their own insertion delay, which the tree
# builder takes into account when it balances the tiles against registers.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

# SRAM clock pins beside the register leaves
# Leaves of the macro tree feed the tiles about 200 ps ahead of the
# registers, so only a leaf that drives registers takes an SRAM (run top_08
# hung five SRAMs on tile leaves and missed setup into them by 42 ps).
proc drives_registers {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || ![drives_registers $inst]} {
      continue
    }
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  # A buffer of its own at the SRAM's pin, fed where the leaf is fed
  # Hung on the leaf's own net, the SRAM's clock came 215 ps after the
  # leaf over the wire (run top_10), and hold repair then filled its
  # write-data paths with buffers.
  set block [ord::get_db_block]
  set sram [$iterm getInst]
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_[string map {. _} [$sram getName]]]
  set net [odb::dbNet_create $block clknet_[string map {. _} [$sram getName]]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts "[$sram getName]/clk: own buffer fed from [$feed getName],\
    [format %.1f [expr {$best / double([$block getDbUnitsPerMicron])}]] um from the nearest leaf"
}
set_propagated_clock [all_clocks]
global_connect
estimate_parasitics -placement
repair_clock_nets
detailed_placement
global_connect

# Constraints again on the built tree
# The port delays count from the registers' mean arrival, which exists
# only now, so the SDC is read a second time.
set ::clock_tree_built 1
source scripts/read_constraints.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# The level's own steps on the built tree
if {[file exists flow/$level/cts.tcl]} {
  source flow/$level/cts.tcl
}

# Freeze the tree
# Setup repair otherwise swaps some clock buffers to SLVT, and branches of
# mixed Vt arrive in a different order at SS and FF. That skew lands on the
# port paths, which then miss setup at SS and hold at FF together.
set tree_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend tree_cells [$inst getName]
    }
  }
}
set_dont_touch [get_cells $tree_cells]
puts "clock tree cells frozen: [llength $tree_cells]"

# Scan enable tree
# scan_en is constant in the functional SDC, so repair_design leaves its
# 1,700 SE pins on the bare port unless the case is lifted for it.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair
# Long nets are split first. At the top, scan_in[0] crossed about 400 um to
# tile_0 on one wire (238 ps) and missed setup by 55 ps in run top_08.
repair_design -max_wire_length 150
repair_timing -setup -setup_margin 10 -max_utilization 75

# Hold repair at both corners
repair_timing -hold -hold_margin 10 -max_utilization 75

# Hold repair on the scan chains
# The functional SDC holds scan_en at 0, which hides the shift paths and
# the clock gates' test enables. Freed here, the chains get their hold
# buffers before routing.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_utilization 75
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -max_utilization 75
detailed_placement

# Mirroring
# Inside this session optimize_mirroring does not repeat at the top: two
# runs of the stage wrote byte-identical DEF just before the call and then
# flipped 19,313 and 19,315 cells, so no two top builds were alike. On a
# freshly read database the call repeats (seven runs on run top_19's
# placement at 1, 4 and 12 threads), and on the tile it has repeated in
# every build. The top leaves it out, at 1.1% more HPWL at this stage.
if {$level ne "godwit_fdd"} {
  optimize_mirroring
}
check_placement -verbose
global_connect

# Post-CTS timing, corner by corner
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -scenes SS -group_path_count 5 -format full_clock_expanded > $reports/cts_hold_ss.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $reports/cts_hold_ff.rpt
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  puts "$corner setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
  puts "$corner setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]"
  puts "$corner hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
}
source scripts/report_clock_tree.tcl
report_design_area

write_db $build/4_1_cts.odb
