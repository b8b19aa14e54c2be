# Abstract of the placed tile for the top: LEF once, Liberty for this corner
source flow/tcl/load.tcl
read_db $build/3_2_detail_place.odb
set ::tile_abstract 1
source scripts/read_constraints.tcl
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name fdd_tile_$corner $build/fdd_tile_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/fdd_tile.lef
}
