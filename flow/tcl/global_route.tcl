# Stage 5.1: global route and repair on routed estimates at SS and FF
set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
set top_layer [dict get {fdd_tile M6 godwit_fdd M7} $level]

# Slow and fast libraries in one session
define_corners SS FF
suppress_message STA 1212
suppress_message STA 1111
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

read_db $build/4_1_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Route
# M2 carries the pin access and the followpin rails, so it gets the
# largest reduction. Without -allow_congestion any overflow stops the stage.
set reports $build/reports
file mkdir $reports
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-$top_layer 0.2
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Constraints on routed estimates
# The port delays take their reference register from the clock arrivals
# at the time the SDC is read, so it is read once the wires are known.
estimate_parasitics -global_routing
set ::clock_tree_built 1
source scripts/read_constraints.tcl
report_worst_slack -max
report_worst_slack -min

# Repair on routed estimates
# The margins cover the step from these estimates to sign-off's extraction.
# After repair here with 5 ps of setup margin, run tile_11 still missed
# setup by 14 ps in lane B at sign-off, and a BUFx2 with 36 loads, under the
# slew limit here, ended 6% over it (338.7 against 320 ps). Hold keeps a
# 10 ps margin: with 25 ps (run tile_13) repair buffered the reset input's
# whole fanout and setup fell to -100 ps. The last hold misses are left to
# the ECO stage on extracted parasitics.
#
# A level may set wider margins (GR_SLEW_MARGIN in percent, GR_SETUP_MARGIN
# and GR_HOLD_MARGIN in ps, GR_SLEW_AFTER_HOLD=1 for a last design repair
# after the hold buffers); the defaults are the tile's.
proc gr_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set slew_margin [gr_setting GR_SLEW_MARGIN 25]
set setup_margin [gr_setting GR_SETUP_MARGIN 15]
set hold_margin [gr_setting GR_HOLD_MARGIN 10]
puts "repair margins: slew $slew_margin%, setup $setup_margin ps, hold $hold_margin ps"
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -max_utilization 80
repair_timing -hold -hold_margin $hold_margin -max_utilization 80

# Hold leftovers
# repair_timing leaves port paths whose input buffer also feeds setup-tight
# loads. One buffer right at each failing pin is enough where that pin has
# room for it at SS. The endpoints are listed before any slack is queried,
# because a query starts a new search and frees the path objects.
set hold_buffer BUFx2_ASAP7_75t_R
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
for {set pass 1} {$pass <= 3} {incr pass} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max [expr {$hold_margin + 5}]] {
    lappend endpoints [get_full_name [$path pin]]
  }
  set inserted 0
  foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin slack_max] < 30} {
      continue
    }
    incr inserted
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_leftover_${pass}_$inserted -net_name hold_leftover_net_${pass}_$inserted
  }
  puts "hold leftovers, pass $pass: [llength $endpoints] endpoints, $inserted buffers"
  if {!$inserted} {
    break
  }
  estimate_parasitics -global_routing
}

# SRAM inputs
# With GR_SRAM_HOLD_MARGIN set, each SRAM input pin whose hold slack is
# under that margin, and whose setup slack is at least 30 ps, gets one buffer
# at the pin, in up to three passes. At the top the SRAM clock pins arrive
# last, and after routing their write data missed hold by up to 28 ps (run
# top_12). A margin that wide for all of repair_timing's endpoints reroutes
# the nets around every buffer it inserts, which did not end in 40 minutes.
set sram_hold_margin [gr_setting GR_SRAM_HOLD_MARGIN ""]
if {$sram_hold_margin ne ""} {
  set sram_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*"] -filter "direction == input"]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -to $sram_inputs -group_path_count 5000 -endpoint_path_count 1 -slack_max $sram_hold_margin] {
      lappend endpoints [get_full_name [$path pin]]
    }
    set inserted 0
    foreach name $endpoints {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin slack_max] < 30} {
        continue
      }
      incr inserted
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_hold_${pass}_$inserted -net_name sram_hold_net_${pass}_$inserted
    }
    puts "SRAM input hold, pass $pass: [llength $endpoints] endpoints under $sram_hold_margin ps, $inserted buffers"
    if {!$inserted} {
      break
    }
    estimate_parasitics -global_routing
  }
}

# The hold buffers load nets that the design repair above had fixed. At the
# top, 56 pins ended over the slew limit after routing (run top_12), most
# on high-fanout nets of a placement buffer.
if {[gr_setting GR_SLEW_AFTER_HOLD 0]} {
  repair_design -slew_margin $slew_margin
  estimate_parasitics -global_routing
}

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement -verbose
global_connect

# Timing at global route
estimate_parasitics -global_routing
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $reports/grt_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $reports/grt_hold_ff.rpt
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  puts "$corner setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
  puts "$corner setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]"
  puts "$corner hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
}
report_design_area

write_guides $build/route.guide
write_db $build/5_1_global_route.odb
