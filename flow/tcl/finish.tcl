# Stage 6: filler cells and the final database and DEF
source flow/tcl/load.tcl
# The top reads its slew-repair stage's database (FINISH_INPUT)
read_db $build/[expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "5_5_eco_vt"}].odb

# Fill
# Only the plain fillers are used. Decap cells placed after routing can
# break spacing to the wires already there.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
report_design_area

write_db $build/6_final.odb
write_def $build/6_final.def
file copy -force $build/6_final.odb $build/final.odb
