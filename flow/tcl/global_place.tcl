# Stage 3.1: global placement, scan stitching and repair
source flow/tcl/load.tcl
read_db $build/2_5_scan.odb
source scripts/read_constraints.tcl
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Placement
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1
global_connect
if {[file exists flow/$level/global_place.tcl]} {
  source flow/$level/global_place.tcl
}

# Scan chains
source scripts/scan_stitch.tcl
estimate_parasitics -placement
source scripts/check_flow.tcl

# Repair
buffer_ports
repair_design
repair_timing -setup -setup_margin 10 -max_utilization 70
repair_timing -recover_power 100
global_connect

report_worst_slack -max
report_tns
write_db $build/3_1_global_place.odb
