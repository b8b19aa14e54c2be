# Stage 3.2: legal placement and the placed timing report
source flow/tcl/load.tcl
read_db $build/3_1_global_place.odb
source scripts/read_constraints.tcl
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

detailed_placement

# Repair again on the legal placement
# After global placement the top still missed by about 50 ps in the
# reciprocal unit. A second pass with the cells at their final sites took it
# to about -34 ps, so we repair once more and legalize what repair added.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -max_utilization 70
detailed_placement
global_connect
optimize_mirroring
check_placement -verbose

# Placed timing at SS, ideal clocks
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/placed_setup.rpt
report_worst_slack -max
report_tns
report_design_area
source scripts/report_placed.tcl

write_db $build/3_2_detail_place.odb
