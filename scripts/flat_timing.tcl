# Flat timing of godwit_fdd with every tile expanded, one mode and corner a session

proc contents {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Summary of the sessions (tclsh scripts/flat_timing.tcl summary OUT SESSION...)
# A session passes only when it exited cleanly, left all its figures, and
# every check in them holds. Anything missing counts as a failure.
if {[lindex $argv 0] eq "summary"} {
  set sessions [lassign $argv step out]
  set columns {setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing
    max_slew_violations max_cap_violations unannotated unconnected_drivers unconstrained seconds}
  set layout "%-9s %9s %11s %6s %9s %11s %6s %6s %4s %6s %6s %6s %5s  %s"
  set table [format $layout session "setup WNS" TNS fail "hold WNS" TNS fail slew cap unann no-net uncons time result]
  append table \n
  set faults {}
  foreach session $sessions {
    set folder $out/$session
    set figures {}
    set problems {}

    if {![file exists $folder/exit_status]} {
      lappend problems "did not run"
    } else {
      set status [string trim [contents $folder/exit_status]]
      if {$status == 124} {
        lappend problems "timed out"
      } elseif {$status != 0} {
        set error ""
        if {[file exists $folder/session.log]} {
          foreach line [split [contents $folder/session.log] \n] {
            if {[string match Error* $line]} {
              set error ": $line"
            }
          }
        }
        lappend problems "exit status $status$error"
      }
    }
    if {[file exists $folder/result.txt]} {
      set figures [contents $folder/result.txt]
      foreach column $columns {
        if {![dict exists $figures $column]} {
          lappend problems "result.txt has no $column"
        }
      }
    } elseif {![llength $problems]} {
      lappend problems "no result.txt"
    }

    if {[dict size $figures] && ![llength $problems]} {
      foreach kind {setup hold} {
        if {[dict get $figures ${kind}_wns] < 0} {
          lappend problems "$kind slack [dict get $figures ${kind}_wns] ps"
        }
      }
      if {[dict get $figures unannotated] > 0} {
        lappend problems "[dict get $figures unannotated] drivers without parasitics"
      }
      if {[dict get $figures unconstrained] > 0} {
        lappend problems "[dict get $figures unconstrained] unconstrained endpoints"
      }
    }

    set row [list $session]
    foreach column $columns {
      lappend row [expr {[dict exists $figures $column] ? [dict get $figures $column] : "-"}]
    }
    lappend row [expr {[llength $problems] ? "FAIL" : "pass"}]
    append table [format $layout {*}$row] \n
    foreach problem $problems {
      lappend faults "$session: $problem"
    }
  }

  append table "\nSlack in ps and time in seconds. Drivers with no net (no-net) have nothing to annotate.\n"
  append table "Paths through the SRAMs rest on their typical-only views and are estimates.\n"
  foreach fault $faults {
    append table "$fault\n"
  }
  append table [expr {[llength $faults] ? "FLAT FAIL" : "FLAT PASS"}] \n
  puts -nonewline $table
  write_file $out/summary.txt $table
  exit [expr {[llength $faults] ? 1 : 0}]
}

# Output of a command, kept for a report
# An error still stops the session once the redirection is closed.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message options]
  set text [sta::redirect_string_end]
  if {$failed} {
    return -options $options $message
  }
  return $text
}

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(SESSION_OUT)
set started [clock seconds]
if {$mode ni {func shift} || $corner ni {SS FF}} {
  error "unknown mode $mode or corner $corner"
}
file mkdir $out

# Inputs
set platform $::env(FLOW_HOME)/platforms/asap7
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
  }
  lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set sram_libs [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib]
set sdc constraints/godwit_fdd/$mode.sdc
set reference_file $::env(TOP_VIEWS)/godwit_fdd_port_reference_$corner.txt

set missing {}
foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF} {
  if {![file isfile $::env($name)]} {
    lappend missing "$name ($::env($name))"
  }
}
foreach file [list $sdc $reference_file /opt/signoff/sdc.tcl {*}$cell_libs {*}$sram_libs] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "missing inputs: [join $missing {, }]"
}

# Clock gates held open
# The kit's clock gates have a fall arc with a condition for an open gate.
# Once case analysis makes that condition constant (scan_en high in shift),
# OpenSTA disables the gate's unconditional arc and with it every rising
# edge, so the registers behind it go untimed. We read copies of the SEQ
# views without that condition.
file mkdir $out/liberty
set libs {}
foreach lib $cell_libs {
  if {[string match *_SEQ_* $lib]} {
    set text [contents $lib]
    set gates [regexp -all {cell \(ICG} $text]
    set mended [regsub -all {(timing_type : combinational_fall;\s+)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$mended != $gates} {
      error "$lib: $mended of $gates clock gates mended"
    }
    set lib $out/liberty/[file tail $lib]
    write_file $lib $text
  }
  lappend libs $lib
}

# Libraries and netlists
suppress_msg 1212
foreach lib [concat $libs $sram_libs] {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
set link_messages [captured {link_design godwit_fdd}]

# Fill and tap cells have no Liberty and link as black boxes. Any other
# black box would drop its paths without a word.
set unknown {}
foreach {-> module} [regexp -all -inline {module (\S+) not found} $link_messages] {
  if {![string match FILLER* $module] && ![string match TAPCELL* $module]} {
    lappend unknown $module
  }
}
if {[llength $unknown]} {
  error "no timing model for [join [lsort -unique $unknown] {, }]"
}

# Parasitics
set tiles [get_cells -quiet -filter "ref_name == fdd_tile" *]
if {[llength $tiles] != 12} {
  error "[llength $tiles] fdd_tile instances in $::env(TOP_NETLIST), 12 expected"
}
set spef_messages [captured {read_spef $::env(TOP_SPEF)}]
foreach tile $tiles {
  append spef_messages [captured {read_spef -path [get_full_name $tile] $::env(TILE_SPEF)}]
}
set spef_warnings [regexp -all -inline {Warning[^\n]*} $spef_messages]
if {[llength $spef_warnings]} {
  error "SPEF: [llength $spef_warnings] warnings, first: [lindex $spef_warnings 0]"
}

# Constraints
# The SDC sets its port budgets from the clock arrival on the built tree,
# counted from the partition's own reference registers, which the views
# stage wrote for this corner. The mean over every register here would
# take in the tiles' registers as well.
set ::clock_tree_built 1
set ::port_reference [string trim [contents $reference_file]]
if {[catch {dict size $::port_reference}] || [lsort [dict keys $::port_reference]] ne {cfg_clk core_clk}} {
  error "$reference_file: expected a reference register for core_clk and cfg_clk"
}
dict for {clock pin} $::port_reference {
  if {[llength [get_pins -quiet $pin]] != 1 || [string match tile_*/* $pin]} {
    error "$reference_file: $pin is no register clock pin of the top"
  }
}
set sdc_messages [captured {read_sdc $sdc}]
set sdc_warnings [regexp -all -inline {Warning[^\n]*} $sdc_messages]
if {[llength $sdc_warnings]} {
  error "$sdc: [llength $sdc_warnings] warnings, first: [lindex $sdc_warnings 0]"
}

# Slack
set figures [dict create mode $mode corner $corner]
puts "port reference registers: $::port_reference"
foreach {kind side} {setup max hold min} {
  dict set figures ${kind}_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  dict set figures ${kind}_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  dict set figures ${kind}_failing [sta::endpoint_violation_count $side]
}
set path_fields {slew cap input_pins net fanout}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields $path_fields -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields $path_fields -digits 1 > $out/hold_paths.rpt

# Slew and capacitance
dict set figures max_slew_violations [sta::max_slew_violation_count]
dict set figures max_cap_violations [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -violators > $out/electrical.rpt

# Parasitic annotation
# A driver whose output has no net, such as a clock tree's dummy load, has
# nothing to annotate and is counted apart. Partly annotated nets fail too.
set text [captured {report_parasitic_annotation -report_unannotated}]
write_file $out/annotation.rpt $text
set unannotated 0
set unconnected 0
set found 0
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
    set section [expr {$partly eq "" ? "whole" : "partial"}]
    incr found $count
  } elseif {![regexp {^ \S} $line]} {
    continue
  } elseif {$section eq "partial"} {
    incr unannotated
  } elseif {$section eq "whole"} {
    set pin [get_pins -quiet [string trim $line]]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
      incr unconnected
    } else {
      incr unannotated
    }
  }
}
if {$section eq "" || $found != $unannotated + $unconnected} {
  error "report_parasitic_annotation: $found drivers found, [expr {$unannotated + $unconnected}] listed"
}
dict set figures unannotated $unannotated
dict set figures unconnected_drivers $unconnected

# Unconstrained endpoints
set text [captured {check_setup -verbose}]
set listed 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> listed
# check_setup also lists an endpoint whose only start is an input port
# without an input delay, even where a set_max_delay from that port times it
# (in shift, core_rst_n through its synchronizer's scan bypass to
# tile_rst_n[0]/D, 675.6 ps of slack on the path delay in a probe of run
# top_16's views). Such an endpoint counts as constrained when the path
# search finds a path to it without -unconstrained; it is listed in the
# report as timed by a path delay only.
set names {}
set section 0
foreach line [split $text \n] {
  if {[regexp {unconstrained endpoints?\.} $line]} {
    set section 1
  } elseif {$section && [regexp {^  (\S.*)$} $line -> name]} {
    lappend names $name
  } else {
    set section 0
  }
}
if {[llength $names] != $listed} {
  error "check_setup: $listed unconstrained endpoints, [llength $names] listed"
}
set unconstrained 0
set path_delay_only {}
foreach name $names {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 1 && [llength [find_timing_paths -to $pin -path_delay max]]} {
    lappend path_delay_only $name
  } else {
    incr unconstrained
  }
}
append text "\nTimed by a path delay only: [llength $path_delay_only]\n"
foreach name $path_delay_only {
  append text "  $name\n"
}
write_file $out/check_setup.rpt $text
dict set figures unconstrained $unconstrained
dict set figures path_delay_only [llength $path_delay_only]

# Figures for the summary, written last so that a session cut short leaves none
dict set figures seconds [expr {[clock seconds] - $started}]
set lines {}
dict for {key value} $figures {
  lappend lines "$key $value"
}
write_file $out/result.txt "[join $lines \n]\n"
puts "flat timing $mode $corner: $figures"
