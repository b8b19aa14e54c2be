# Hand-off views of the routed block: LEF, netlist and SPEF once, Liberty for this corner
source flow/tcl/load.tcl
read_db $build/6_final.odb
set views $build/views
file mkdir $views

# Constraints without drivers
# write_timing_model counts a port's driving cell into every arc, and the
# top adds its own driver again, so the SDC's drivers are dropped here.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set ::no_flow_margins 1
source scripts/read_constraints.tcl
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell

# Parasitics
# ASAP7 has one set of extraction rules, so the SS session extracts and the
# other corners read its SPEF.
if {$corner eq "SS"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/$level.spef

  # Netlists with and without the physical-only cells
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set type [$master getType]
      if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog $views/$level.v
  write_verilog -remove_cells $physical $views/${level}_logical.v

  write_abstract_lef -bloat_occupied_layers $views/$level.lef

  # Keep-out in the abstract
  # Bloated layers cover the block on every layer it uses, so the keep-out's
  # obstructions (M1 to M7 at the top) block nothing more. They are written
  # into OBS all the same, so that the integrator sees where the keep-out is.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keep_out ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    append keep_out "    LAYER [[$box getTechLayer] getName] ;\n     RECT  $corners ;\n"
  }
  if {$keep_out ne ""} {
    set channel [open $views/$level.lef]
    set abstract [read $channel]
    close $channel
    set end "  END\nEND $level\n"
    if {[string first $end $abstract] < 0} {
      error "views: no OBS section in $views/$level.lef"
    }
    set channel [open $views/$level.lef w]
    puts -nonewline $channel [string map [list $end $keep_out$end] $abstract]
    close $channel
  }
}
read_spef $views/$level.spef

report_worst_slack -max
report_worst_slack -min

# The top's port reference registers
# The SDC counts port budgets from the register nearest the mean clock
# arrival. With the tiles expanded, flat timing would take that mean over
# the tiles' registers too and pick a register inside a tile (run top_15:
# 42.8 ps ahead of the partition's at FF), so it reads the partition's
# choice from here, one file a corner.
if {$level eq "godwit_fdd"} {
  set references {}
  foreach clock {core_clk cfg_clk} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "views: no reference register for $clock"
    }
    dict set references $clock [get_full_name [lindex $words $at+1]]
  }
  set channel [open $views/${level}_port_reference_$corner.txt w]
  puts $channel $references
  close $channel
}

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
