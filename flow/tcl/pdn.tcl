# Stage 2.3: power grid
source flow/tcl/load.tcl
read_db $build/2_2_macros_pins.odb

set grid_blockages {}
source flow/$level/pdn.tcl
pdngen
foreach blockage $grid_blockages {
  odb::dbObstruction_destroy $blockage
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_3_pdn.odb
