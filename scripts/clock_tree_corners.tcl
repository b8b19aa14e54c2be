# Clock insertion of the routed block at SS, TT and FF in one session
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
foreach file [list $::env(DB) $::env(SPEF)] {
  if {![file isfile $file]} {
    error "clock_tree_corners: missing $file"
  }
}

# Libraries of all three corners
define_corners SS TT FF
suppress_message STA 1212
foreach corner {SS TT FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner [string map [list _SS.lib _$corner.lib] $lib]
  }
}

# Routed block with the SDC as sign-off reads it
read_db $::env(DB)
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
set ::no_flow_margins 1
source scripts/read_constraints.tcl
set_propagated_clock [all_clocks]
report_worst_slack -max

source scripts/report_clock_tree.tcl
puts "CLOCK TREE REPORT DONE"
