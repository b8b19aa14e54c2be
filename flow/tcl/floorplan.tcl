# Stage 2.1: netlist, outline, rows and tracks
source flow/tcl/load.tcl
foreach lef $lefs {
  read_lef $lef
}
read_verilog $build/synth.v
link_design $level
read_sdc constraints/$level/func.sdc

source flow/$level/floorplan.tcl
source $platform/openRoad/make_tracks.tcl

report_design_area
write_db $build/2_1_floorplan.odb
