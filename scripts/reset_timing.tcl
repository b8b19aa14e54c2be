# Reset pins timed against their own clocks (func mode)

# A reset pin asserts through the synchronizers' asynchronous clear, and the
# clear's output reaches output ports and register inputs. Every path from
# the pin must therefore be timed from the pin's clock, for setup and hold,
# with no exception naming the pin. The synchronizers' removal checks, which
# the SDC leaves out, are the one exception. EXTRA_SDC is read after the
# SDC, to see the check fail on a bad constraint set.
source flow/tcl/load.tcl
if {$level ne "godwit_fdd"} {
  error "reset_timing: the top only (LEVEL=$level)"
}
set db $::env(DB)
if {![file isfile $db]} {
  error "reset_timing: missing $db"
}
read_db $db
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 0}]
set ::no_flow_margins 1
source scripts/read_constraints.tcl
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}
set require_slack [expr {[info exists ::env(REQUIRE_SLACK)] && $::env(REQUIRE_SLACK)}]

# Pins, their clocks and the output ports each must reach
set resets {
  core_rst_n core_clk {solver_in_ready solver_out_valid}
  cfg_rst_n  cfg_clk  {}
}
set faults {}

# Exceptions
# write_sdc lists every exception with the objects it names.
set written [file join $build reset_timing_[pid].sdc]
write_sdc $written
set channel [open $written]
set exceptions [split [string map [list "\\\n" " "] [read $channel]] \n]
close $channel
file delete $written
foreach line $exceptions {
  if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path)\M} $line]} {
    foreach {port clock outputs} $resets {
      if {[regexp "\\m$port\\M" $line]} {
        lappend faults "exception names $port: [string range $line 0 120]"
      }
    }
  }
}

# Paths
puts [format "%-10s %-5s %9s %8s %8s %12s  %s" pin check endpoints untimed excepted "worst (ps)" "worst endpoint"]
foreach {port clock outputs} $resets {
  if {[llength [get_ports -quiet $port]] != 1} {
    error "reset_timing: no port $port"
  }
  foreach {path_delay check} {max setup min hold} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $path_delay -unconstrained \
                 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set untimed 0
    set worst ""
    set worst_end ""
    set reached {}
    foreach path $paths {
      set endpoint [get_full_name [get_property $path endpoint]]
      lappend reached $endpoint
      set start_clock [get_property $path startpoint_clock]
      set end_clock [get_property $path endpoint_clock]
      set slack [get_property $path slack]
      set start_name [expr {$start_clock in {"" NULL} ? "" : [get_name $start_clock]}]
      if {$start_name ne $clock || $end_clock in {"" NULL} || ![string is double -strict $slack] || abs($slack) > 1e20} {
        incr untimed
        if {$untimed <= 5} {
          lappend faults "$port $check: $endpoint is not timed from $clock (start clock '$start_name', slack $slack)"
        }
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end $endpoint
      }
    }
    if {![llength $paths]} {
      lappend faults "$port $check: no path found"
    }
    if {$untimed > 5} {
      lappend faults "$port $check: [expr {$untimed - 5}] more endpoints not timed from $clock"
    }
    foreach output $outputs {
      if {$output ni $reached} {
        lappend faults "$port $check: no path to $output"
      }
    }
    if {$require_slack && $worst ne "" && $worst < 0} {
      lappend faults "$port $check: slack [format %.1f $worst] ps at $worst_end"
    }
    # The synchronizers' clears keep recovery only (func SDC)
    set clears [lsearch -all -inline $reached {u_*_reset.*/RESETN}]
    if {$check eq "setup"} {
      set setup_clears $clears
      set excepted 0
    } else {
      set excepted [expr {[llength $setup_clears] - [llength $clears]}]
    }
    set shown [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
    puts [format "%-10s %-5s %9d %8d %8d %12s  %s" $port $check [llength $paths] $untimed $excepted $shown $worst_end]
  }
}

foreach fault $faults {
  puts "reset_timing: $fault"
}
puts [expr {[llength $faults] ? "RESET TIMING FAIL" : "RESET TIMING PASS"}]
