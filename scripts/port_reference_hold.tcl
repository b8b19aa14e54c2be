# Port-path slack at FF, counted from the SS and from the FF reference register

# The swap stage repairs hold with port budgets counted from the register
# nearest the SS mean, while sign-off's FF session counts from the one
# nearest the FF mean. We read the SDC once with each and compare. The views
# name func-mode references only, so shift is not compared.
set ::env(CORNER) FF
source flow/tcl/load.tcl
if {$level ne "godwit_fdd"} {
  error "port_reference_hold: the top only (LEVEL=$level)"
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ne "func"} {
  error "port_reference_hold: the views name func-mode references only (MODE=$mode)"
}
set views $build/views
foreach file [list $build/6_final.odb $views/$level.spef \
                $views/${level}_port_reference_SS.txt $views/${level}_port_reference_FF.txt] {
  if {![file isfile $file]} {
    error "port_reference_hold: missing $file"
  }
}
read_db $build/6_final.odb
read_spef $views/$level.spef
set ::clock_tree_built 1
set ::no_flow_margins 1

proc contents {file} {
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  return $text
}

proc worst {path_delay args} {
  set paths [find_timing_paths -path_delay $path_delay {*}$args -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    error "port_reference_hold: no $path_delay path $args"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set ports_in [all_inputs -no_clocks]
set ports_out [all_outputs]
set results {}
foreach reference {SS FF} {
  set ::port_reference [contents $views/${level}_port_reference_$reference.txt]
  if {[catch {dict size $::port_reference}] || [lsort [dict keys $::port_reference]] ne {cfg_clk core_clk}} {
    error "port_reference_hold: $views/${level}_port_reference_$reference.txt is not a clock-to-pin list"
  }
  source scripts/read_constraints.tcl
  # slacks are printed in the SDC's unit, ps
  if {abs([get_property [get_clocks core_clk] period] - 888.0) > 0.01} {
    error "port_reference_hold: core_clk does not read as 888 ps"
  }
  # the arrivals are read off the timing graph, so time it first
  report_worst_slack -min > /dev/null
  set arrivals {}
  dict for {clock pin} $::port_reference {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times $clock]} {
      error "port_reference_hold: $pin has no $clock arrival at FF"
    }
    set corners [dict get $times $clock]
    lappend arrivals "$clock [format %.1f [expr {[lindex $corners 1] * 1e12}]] ps"
  }
  foreach {label args} [list inputs [list -from $ports_in] outputs [list -to $ports_out]] {
    foreach path_delay {min max} {
      lassign [worst $path_delay {*}$args] slack from to
      dict set results $reference $label $path_delay [list $slack $from $to]
    }
  }
  puts [format "reference %s (%s): %s" $reference $mode $::port_reference]
  puts "  reference arrival at FF: [join $arrivals {, }]"
  foreach label {inputs outputs} {
    foreach path_delay {min max} {
      lassign [dict get $results $reference $label $path_delay] slack from to
      puts [format "  %-7s %-4s %+8.2f ps  %s -> %s" $label [dict get {min hold max setup} $path_delay] $slack $from $to]
    }
  }
}
puts "PORT REFERENCE HOLD REPORT DONE"
