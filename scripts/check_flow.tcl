# Stop the flow on an unconstrained endpoint, an illegal macro or an
# unconnected supply. The SDC itself is checked where it is read.
set block [ord::get_db_block]
set faults {}

# Timing setup
utl::teeStringBegin
check_setup -verbose
set setup_report [string trim [utl::teeStringEnd]]
set heading ""
foreach line [split $setup_report \n] {
  if {[string match Warning:* $line]} {
    set heading $line
    if {![string match "*missing set_input_delay*" $heading]} {
      lappend faults "check_setup: $heading"
    }
  } elseif {[string match "*missing set_input_delay*" $heading] && [string trim $line] ne ""} {
    lappend faults "check_setup: input [string trim $line] has no input delay"
  }
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    lappend faults "macro $name is not placed"
    continue
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "macro $name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 3} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 3} {
  lappend faults "[expr {$unconnected - 3}] more supply pins are unconnected"
}
# Cells are not on their rails before legalization, so only the grid
# itself is traced here.
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -floorplanning} message]} {
    lappend faults "check_power_grid $supply: $message"
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "FLOW CHECK: $fault"
  }
  error "flow check: [llength $faults] faults"
}
puts "flow check: timing setup, [llength $macros] macros and supplies clean"
