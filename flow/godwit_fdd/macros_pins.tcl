# godwit_fdd macros, keep-out and pins
set block [ord::get_db_block]

# Tiles
# Two rows of six with 10.8 um channels, pin edges facing the spine band.
# The north row is upright, the south row mirrored. The column pitch and
# start are multiples of 0.432 um, so every tile pin lands on an M5 track.
set column_start 113.184
set column_pitch 77.76
for {set column 0} {$column < 6} {incr column} {
  set x [expr {$column_start + $column * $column_pitch}]
  place_macro -macro_name tile_$column -location [list $x 191.70] -orientation R0
  place_macro -macro_name tile_[expr {$column + 6}] -location [list $x 5.40] -orientation MX
}

# SRAM bank
# Two columns at the west end, pins facing a 25 um channel between them that
# holds the wrappers' registers: buffer 0 in the west column (mirrored so its
# pins face east), buffer 1 in the east column.
set sram_rows {u_fp0 6.48 u_fp1 98.58 u_lt0 190.68 u_ii0 240.78
               u_fp2 6.48 u_fp3 98.58 u_lt1 190.68 u_ii1 240.78}
set index 0
foreach {wrapper y} $sram_rows {
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}?u_macro" [$inst getName]]} {
      lappend matches [$inst getName]
    }
  }
  if {[llength $matches] != 1} {
    error "SRAM $wrapper: found [llength $matches] macros"
  }
  if {$index < 4} {
    place_macro -macro_name [lindex $matches 0] -location [list 22.14 $y] -orientation MY
  } else {
    place_macro -macro_name [lindex $matches 0] -location [list 63.936 $y] -orientation R0
  }
  incr index
}

# Keep-out for the process monitor and thermal sensor
# In the band between the fourth and fifth tile columns: no cells, and no
# wires on M1 to M7.
set dbu [$block getDbUnitsPerMicron]
set keep_out [lmap value {406.32 132.22 431.32 157.22} {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keep_out
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$keep_out
}

# Rows stop at the keep-out. The tap step does not cut rows at a placement
# blockage, and a tap left inside would have no rail.
lassign $keep_out keep_x0 keep_y0 keep_x1 keep_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set pitch [$site getWidth]
  set sites [$row getSiteCount]
  set west_sites [expr {($keep_x0 - [$box xMin]) / $pitch}]
  set east_start [expr {($keep_x1 - [$box xMin] + $pitch - 1) / $pitch}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $pitch
  odb::dbRow_create $block ${name}_east $site [expr {[$box xMin] + $east_start * $pitch}] [$box yMin] \
    $orient HORIZONTAL [expr {$sites - $east_start}] $pitch
}

# Pins
# Solver streams on the west edge. Register port, clocks, cfg_rst_n and scan
# on the south edge, inside the channel between the two central south tiles.
# core_rst_n enters among the stream handshakes, because its timed path runs
# through u_west_reset's clear to solver_in_ready and solver_out_valid within
# 388 ps at SS.
set west_ports {solver_*}
set south_ports {core_clk cfg_clk cfg_rst_n csr_* scan_*}
set_io_pin_constraint -region left:* -pin_names $west_ports
set_io_pin_constraint -region left:135-138 -pin_names core_rst_n
set_io_pin_constraint -region bottom:335.9-346.2 -pin_names $south_ports
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
