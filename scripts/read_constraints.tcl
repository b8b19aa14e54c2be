# Read the level's SDC and stop on anything in it that names no object
set constraints constraints/$level/[expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}].sdc
utl::teeStringBegin
read_sdc $constraints
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $sdc_messages]
if {[llength $unmatched]} {
  error "$constraints: [llength $unmatched] warnings, first: [lindex $unmatched 0]"
}
