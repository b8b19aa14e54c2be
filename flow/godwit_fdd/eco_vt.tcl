# godwit_fdd steps of the threshold-swap stage

# Port registers on the routed tree
# The clock-tree stage balances the port registers on placement parasitics,
# and routing moves them apart again. In run top_20 the mean arrival at SS
# fell from 602.2 to 563.1 ps while u_stream_out.skid_valid only went from
# 626.6 to 607.7 ps, 44.6 ps late against the limit of 44.4 ps (5% of the
# period). Each leaf buffer that clocks a port register more than 80% of the
# limit from the mean takes the flavour that brings the port registers
# nearest the mean. The swap stays only where setup and the total hold miss
# get no worse; the setup and hold passes after it start from there. A
# flavour swap keeps the footprint, so the routing stays as it is.
set port_inputs [get_ports {solver_in_valid solver_in_data[*] solver_in_last solver_out_ready scan_in[*]}]
set port_outputs [get_ports {solver_in_ready solver_out_valid solver_out_data[*] solver_out_last scan_out[*]}]

set port_names {}
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat] {
  dict set port_names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
foreach pin [get_fanin -to $port_outputs -startpoints_only -flat] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne ""} {
    dict set port_names [[sta::sta_to_db_inst $cell] getName] 1
  }
}

# {register {corner seconds}}: each port register's arrival less the mean of
# all registers of the clock, as the SDC's port budgets count it
proc port_offsets {clock} {
  global port_names
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set sums {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  set means [dict map {corner times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
  set offsets {}
  dict for {pin corners} $pins {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $port_names $name]} {
      dict set offsets $name [dict map {corner time} $corners {expr {$time - [dict get $means $corner]}}]
    }
  }
  return $offsets
}

proc worst_offset {offsets} {
  set worst 0.0
  dict for {name corners} $offsets {
    foreach time [dict values $corners] {
      set worst [expr {max($worst, abs($time))}]
    }
  }
  return $worst
}

set clock core_clk
set period [sta::time_ui_sta [get_property [get_clocks $clock] period]]
set port_threshold [expr {0.8 * 0.05 * $period}]
set offsets [port_offsets $clock]
puts "$clock: [dict size $offsets] port registers, at most [format %.1f [expr {[worst_offset $offsets] * 1e12}]] ps\
  from the mean"

# Leaf buffers of the port registers that lie out
set leaves {}
dict for {name corners} $offsets {
  if {[tcl::mathfunc::max {*}[lmap time [dict values $corners] {expr {abs($time)}}]] <= $port_threshold} {
    continue
  }
  set net [[[$block findInst $name] findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF.*_ASAP7_75t_(L|R|SL)$} [[[$driver getInst] getMaster] getName]]} {
    puts "port register $name: no buffer drives its clock, left"
    continue
  }
  dict set leaves [[$driver getInst] getName] 1
}

set port_swaps 0
foreach leaf_name [dict keys $leaves] {
  set leaf [$block findInst $leaf_name]
  set was [regsub {.*_ASAP7_75t_} [[$leaf getMaster] getName] {}]
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_before [hold_tns]
  set best $was
  set best_worst [worst_offset $offsets]
  set frozen [$leaf isDoNotTouch]
  $leaf setDoNotTouch 0
  foreach flavour {R L SL} {
    if {$flavour eq $was} {
      continue
    }
    swap $leaf $flavour
    set worst [worst_offset [port_offsets $clock]]
    if {$worst < $best_worst && [setup_ok $wns $tns] && [hold_tns] >= $hold_before} {
      set best $flavour
      set best_worst $worst
    }
    swap $leaf $was
  }
  swap $leaf $best
  $leaf setDoNotTouch $frozen
  set offsets [port_offsets $clock]
  puts "leaf $leaf_name: $was to $best, port registers at most [format %.1f [expr {[worst_offset $offsets] * 1e12}]] ps\
    from the mean"
  if {$best ne $was} {
    incr port_swaps
  }
}
puts "port leaf swaps: $port_swaps"

# Tiles with a slow clock pin
# The tile's Liberty view gives its clock-to-output arcs by output load
# alone, as for a sharp clock edge. In run top_20 tile_11's clock pin saw
# 115.5 ps at SS, and in flat timing its outputs came 18.7 ps later than
# the view says (spine_out_data[12]: 393.0 against 374.3 ps), which took a
# spine path from +16.2 ps against the view to -5.9 ps. For this stage's
# setup repair each tile's arcs get a late derate that adds that much in
# proportion to the slew above 25 ps, the slew of the fastest tile pins.
# Sign-off and the hand-off views do not see it.
foreach pin [get_pins tile_*/core_clk] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set extra [expr {max(0.0, 18.7 * ($slew - 25.0) / (115.5 - 25.0))}]
  if {$extra <= 0.0} {
    continue
  }
  set tile [get_cells -of_objects $pin]
  set derate [expr {1.05 + $extra / 374.3}]
  set_timing_derate -late -cell_delay $derate $tile
  puts "[get_full_name $tile]: clock pin [format %.1f $slew] ps at SS, late derate [format %.3f $derate]\
    ([format %.1f $extra] ps on a 374 ps arc)"
}
