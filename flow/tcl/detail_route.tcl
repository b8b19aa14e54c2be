# Stage 5.2: detailed route and antenna check
source flow/tcl/load.tcl
read_db $build/5_1_global_route.odb
set ::clock_tree_built 1
source scripts/read_constraints.tcl
source $platform/setRC.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Route
set reports $build/reports
file mkdir $reports
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# Antennas
# The ASAP7 technology LEF has no antenna rules, so this finds nothing
# unless a LEF with rules is swapped in.
check_antennas -report_file $reports/route_antennas.rpt

# Stop on anything left open or marked
set drc_file [open $reports/route_drc.rpt]
set markers [regexp -all {violation type} [read $drc_file]]
close $drc_file
puts "router markers: $markers"
if {![design_is_routed -verbose]} {
  error "detail_route: unrouted nets left"
}
report_design_area

write_db $build/5_2_detail_route.odb
if {$markers} {
  error "detail_route: $markers router markers, see $reports/route_drc.rpt"
}
