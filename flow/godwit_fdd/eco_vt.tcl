# godwit_fdd steps of the threshold-swap stage

# Port registers on the routed tree
# The clock-tree stage balances the port registers so that routing keeps
# them within 5% of the period of the mean. Here, on extracted parasitics,
# each one more than 80% of that limit from the mean is listed. The stage
# changes nothing for them: in run top_20 u_stream_out.skid_valid came
# 44.6 ps late after routing (24.4 ps at the clock-tree stage), and a leaf
# swap here would only hide a tree that was not balanced well enough.
set port_inputs [get_ports {solver_in_valid solver_in_data[*] solver_in_last solver_out_ready scan_in[*] core_rst_n cfg_rst_n}]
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

set outliers 0
dict for {name corners} $offsets {
  dict for {corner time} $corners {
    if {abs($time) > $port_threshold} {
      puts "port register $name: [format %+.1f [expr {$time * 1e12}]] ps from the mean at $corner,\
        beyond [format %.1f [expr {$port_threshold * 1e12}]] ps"
      incr outliers
    }
  }
}
puts "port registers beyond [format %.1f [expr {$port_threshold * 1e12}]] ps: $outliers"

# Tiles at the slew of their clock pin
# The tile's Liberty view gives its clock-to-output arcs for a sharp edge at
# the clock pin. The tile's views stage measures the routed tile's worst
# clock-to-output against the slew at that pin (fdd_tile_clock_slew_SS.txt,
# from scripts/tile_clock_slew.tcl), and each tile here gets a late derate
# that adds what its own pin's slew costs, so that this stage's setup repair
# sees it. In run top_20 tile_11's pin saw 115.5 ps, and flat timing put its
# outputs 18.7 ps later than the view. Sign-off and the hand-off views do
# not see the derate.
set tile_lib [lsearch -inline -glob $::env(MACRO_LIBS) *fdd_tile_SS.lib]
set slew_table [file join [file dirname $tile_lib] fdd_tile_clock_slew_SS.txt]
set table {}
set channel [open $slew_table]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^([0-9.]+) ([0-9.]+) (-?[0-9.]+)$} $line -> table_slew arrival added]} {
    error "eco_vt: $slew_table: cannot read '$line'"
  }
  lappend table $table_slew $added
  if {$table_slew == 0} {
    set sharp_arc $arrival
  }
}
close $channel
if {[llength $table] < 4 || ![info exists sharp_arc]} {
  error "eco_vt: $slew_table holds no table from a sharp edge"
}

proc added_delay {table slew} {
  foreach {s0 d0} [lrange $table 0 end-2] {s1 d1} [lrange $table 2 end] {
    if {$s1 eq ""} {
      break
    }
    if {$slew <= $s1} {
      return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / double($s1 - $s0)}]
    }
  }
  error "eco_vt: clock slew [format %.1f $slew] ps beyond the table's [lindex $table end-1] ps"
}

foreach pin [get_pins tile_*/core_clk] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set extra [added_delay $table $slew]
  set tile [get_cells -of_objects $pin]
  set derate [expr {1.05 + $extra / $sharp_arc}]
  set_timing_derate -late -cell_delay $derate $tile
  puts "[get_full_name $tile]: clock pin [format %.1f $slew] ps at SS, late derate [format %.4f $derate]\
    ([format %.1f $extra] ps on a [format %.1f $sharp_arc] ps arc)"
}
