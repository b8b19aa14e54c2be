# Worst setup slack through each tile input, tiles expanded

source scripts/flat_timing.tcl
set names [split [string trim [contents $::env(TILE_INPUTS)]] \n]
set lines {}
for {set index 0} {$index < 12} {incr index} {
  foreach name $names {
    set pin [get_pins tile_$index/$name]
    set worst ""
    foreach path [find_timing_paths -through $pin -path_delay max] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      error "no setup path through tile_$index/$name"
    }
    lappend lines "tile_$index $name $worst"
  }
}
write_file $::env(TABLE) "[join $lines \n]\n"
puts "TILE VIEW ERROR FLAT DONE"
