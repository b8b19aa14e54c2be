# Stage 2.3: power grid
source flow/tcl/load.tcl
read_db $build/2_2_macros_pins.odb

source flow/$level/pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_3_pdn.odb
