# Read the level's SDC and stop on anything in it that names no object
set constraints constraints/$level/[expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}].sdc
utl::teeStringBegin
read_sdc $constraints
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $sdc_messages]
if {[llength $unmatched]} {
  error "$constraints: [llength $unmatched] warnings, first: [lindex $unmatched 0]"
}

# Flow margins of the level (flow/LEVEL/margins.tcl), which only the flow's
# own stages read: sign-off and the hand-off views take the SDC alone.
if {[file exists flow/$level/margins.tcl] && !([info exists ::no_flow_margins] && $::no_flow_margins)} {
  source flow/$level/margins.tcl
}
