# Read one level's hand-off views back as an integrator's tools would
source flow/tcl/load.tcl
set views $::env(VIEWS)
set netlist $views/$::env(NETLIST)
set mode $::env(MODE)
set failures 0

proc fail {message} {
  incr ::failures
  puts "VIEWS FAIL $::level: $message"
}

# Run a reader on a view file. A missing file, a Tcl error or any warning or
# error message fails, except the message ids in allowed, which the caller
# judges from the returned log.
proc read_view {file allowed command args} {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
    return {}
  }
  utl::teeStringBegin
  set status [catch {uplevel #0 [list $command {*}$args]} message]
  set log [utl::teeStringEnd]
  if {$status} {
    fail "$file: $message"
    return {}
  }
  foreach line [split $log \n] {
    if {([regexp {^\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> kind id] && $id ni $allowed)
        || [regexp {^(Warning|Error):} $line]} {
      fail "$file: $line"
    }
  }
  return $log
}

# Technology and the macros the level instantiates
foreach lef $lefs {
  read_lef $lef
}

# Netlist
# A LEF master without a Liberty cell is expected only for fill, taps and
# other physical-only cells.
read_view $netlist {} read_verilog $netlist
set log [read_view $netlist {ORD-2011} link_design $level]
foreach {-> name} [regexp -all -inline {ORD-2011\] LEF master (\S+) has no liberty cell} $log] {
  set master [[ord::get_db] findMaster $name]
  set type [expr {$master eq "NULL" ? "" : [$master getType]}]
  if {!($type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type])} {
    fail "$netlist: $name has no Liberty cell"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  fail "$netlist: $level is not linked"
  exit 1
}
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
puts "$netlist: [llength $ports] ports linked"

# Parasitics
# A driver with no load has no wire to extract. That holds for the CTS dummy
# loads, whose outputs are left open, and for tile outputs the top leaves
# unread, so those may stay unannotated.
set spef $views/$level.spef
read_view $spef {} read_spef $spef
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "$spef: no annotation summary"
} else {
  set unloaded 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [$pin net]
      set loads [expr {$net eq "NULL" ? 0 : [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$pin eq "" || $loads > 0} {
      fail "$spef: driver $name is not annotated"
    } else {
      incr unloaded
    }
  }
  if {$partial > 0} {
    fail "$spef: $partial drivers partially annotated"
  }
  puts "$spef: every driver with a load annotated ($unloaded drivers without a load)"
}

# Constraints
set sdc $views/$level.$mode.sdc
if {[file exists $sdc]} {
  set channel [open $sdc]
  if {[regexp -line {^\s*set_driving_cell} [read $channel]]} {
    fail "$sdc: sets a driving cell"
  }
  close $channel
}
read_view $sdc {} read_sdc $sdc
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {abs($setup) > 1e9 || abs($hold) > 1e9} {
  fail "$sdc: no constrained path"
} else {
  puts [format "%s: worst setup %.1f ps, worst hold %.1f ps at SS with the views' SPEF" $sdc \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
}

# Abstract and Liberty views, after the netlist so that the level's own cell
# can't stand in for its module when linking
if {[info exists ::env(ABSTRACTS)] && $::env(ABSTRACTS)} {
  set abstract $views/$level.lef
  read_view $abstract {ODB-0394} read_lef $abstract
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
    fail "$abstract: no block $level"
  } else {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend pins [$mterm getName]
      }
    }
    if {[lsort $pins] ne $ports} {
      fail "$abstract: pins differ from the netlist's ports"
    }
    puts "$abstract: [llength $pins] signal pins, [llength [$master getObstructions]] obstructions"

    # Pins by edge and layer
    set sides {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set edge inside
      if {[$box xMin] == 0} {
        set edge west
      } elseif {[$box yMin] == 0} {
        set edge south
      } elseif {[$box xMax] == [$master getWidth]} {
        set edge east
      } elseif {[$box yMax] == [$master getHeight]} {
        set edge north
      }
      dict incr sides "$edge [[$box getTechLayer] getName]"
    }
    dict for {side count} $sides {
      puts "$abstract: $count pins on $side"
    }

    # The keep-out must stand in the top's abstract on every layer below M8.
    if {$level eq "godwit_fdd"} {
      set side [expr {25 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
      foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        set found 0
        foreach box [$master getObstructions] {
          if {[[$box getTechLayer] getName] eq $layer && [$box getDX] == $side && [$box getDY] == $side} {
            set found 1
          }
        }
        if {!$found} {
          fail "$abstract: no 25 x 25 um keep-out on $layer"
        }
      }
    }
  }

  foreach corner {SS TT FF} {
    set liberty $views/${level}_$corner.lib
    read_view $liberty {} read_liberty $liberty
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
      fail "$liberty: no cell $level"
      continue
    }
    set names [lmap pin [get_lib_pins ${level}_$corner/$level/*] {get_name $pin}]
    foreach port $ports {
      if {$port ni $names} {
        fail "$liberty: no pin $port"
      }
    }
    puts "$liberty: cell $level with every port"
  }
}

if {$failures} {
  puts "VIEWS CHECK FAIL $level ($netlist, $mode): $failures failures"
  exit 1
}
puts "VIEWS CHECK PASS $level ($netlist, $mode)"
