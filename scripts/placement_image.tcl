# Small PNG of a placed database, cells coloured by unit.
# PLACED names the database, IMAGE the picture, WIDTH its width in pixels.
read_db $::env(PLACED)
set block [ord::get_db_block]
set die [$block getDieArea]
set width $::env(WIDTH)
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]

# Colours by instance name or master
set palette {
  u_regfile*     {70 110 200}
  u_lane_a*      {60 160 90}
  u_lane_b*      {220 140 50}
  u_sequencer*   {200 60 60}
  u_spine*       {150 80 180}
  u_stream_in*   {60 160 90}
  u_stream_out*  {220 140 50}
  u_csr*         {40 160 170}
  u_recip*       {200 170 40}
  *              {130 130 130}
}
set background {250 250 250}
set macro_fill {215 215 225}
set sram_fill {60 70 120}

set row [lrepeat $width $background]
set pixels [lrepeat $height $row]

proc paint {box colour} {
  upvar pixels pixels scale scale die die width width height height
  set x0 [expr {max(0, int(([$box xMin] - [$die xMin]) * $scale))}]
  set x1 [expr {min($width - 1, int(([$box xMax] - [$die xMin]) * $scale))}]
  set y0 [expr {max(0, int(([$die yMax] - [$box yMax]) * $scale))}]
  set y1 [expr {min($height - 1, int(([$die yMax] - [$box yMin]) * $scale))}]
  for {set y $y0} {$y <= $y1} {incr y} {
    for {set x $x0} {$x <= $x1} {incr x} {
      lset pixels $y $x $colour
    }
  }
}

# Macros first, then cells, then the keep-out outline on top
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    paint [$inst getBBox] [expr {[string match fakeram* [$master getName]] ? $sram_fill : $macro_fill}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  foreach {pattern colour} $palette {
    if {[string match $pattern [$inst getName]]} {
      paint [$inst getBBox] $colour
      break
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set thick [expr {int(1.0 / $scale) + 1}]
  foreach edge [list \
      [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $thick}]] \
      [odb::new_Rect [$box xMin] [expr {[$box yMax] - $thick}] [$box xMax] [$box yMax]] \
      [odb::new_Rect [$box xMin] [$box yMin] [expr {[$box xMin] + $thick}] [$box yMax]] \
      [odb::new_Rect [expr {[$box xMax] - $thick}] [$box yMin] [$box xMax] [$box yMax]]] {
    paint $edge {220 30 30}
  }
}

# PNG: 8-bit RGB, no filter
set raw ""
foreach line $pixels {
  append raw \x00
  foreach pixel $line {
    append raw [binary format c3 $pixel]
  }
}
proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set png "\x89PNG\r\n\x1a\n"
append png [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append png [chunk IDAT [zlib compress $raw 9]]
append png [chunk IEND ""]
set file [open $::env(IMAGE) wb]
puts -nonewline $file $png
close $file
puts "wrote $::env(IMAGE) ($width x $height)"
