# Stage 2.2: macro and pin placement
source flow/tcl/load.tcl
read_db $build/2_1_floorplan.odb
read_sdc constraints/$level/func.sdc

source flow/$level/macros_pins.tcl

write_db $build/2_2_macros_pins.odb
