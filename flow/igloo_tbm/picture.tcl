# Placement picture of the top level: macros in grey, standard cells coloured by unit.
# IMAGE_ODB names the database, IMAGE_PNG the picture and PIXELS_PER_UM the scale.

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scale [expr {[info exists ::env(PIXELS_PER_UM)] ? $::env(PIXELS_PER_UM) : 4}]
set die [$block getDieArea]
set width [expr {int(ceil([$die dx] / double($dbu) * $scale))}]
set height [expr {int(ceil([$die dy] / double($dbu) * $scale))}]

# Colours by unit, first match wins
set palette {
  {^u_distributor/g_out}             {40 160 60}
  {^u_distributor}                   {60 200 200}
  {^g_ingress}                       {60 90 220}
  {^(u_cmd|u_core_regs)}             {220 60 60}
  {^(u_ring_head|u_ring_reset)}      {230 120 180}
  {^(u_clock_ctrl|u_core_reset)}     {150 60 200}
  {^u_stage}                         {240 150 30}
  {^u_axi_master}                    {170 120 40}
  {^scan_lockup}                     {0 0 0}
  {.}                                {150 150 150}
}
set white [binary format c3 {-1 -1 -1}]
set row [string repeat $white $width]
set pixels {}
for {set y 0} {$y < $height} {incr y} {
  lappend pixels $row
}

proc fill {x0 y0 x1 y1 rgb} {
  upvar pixels pixels width width height height
  set colour [binary format c3 [lmap c $rgb {expr {$c > 127 ? $c - 256 : $c}}]]
  set x0 [expr {max(0, $x0)}]
  set x1 [expr {min($width - 1, max($x0, $x1))}]
  set span [string repeat $colour [expr {$x1 - $x0 + 1}]]
  for {set y [expr {max(0, $y0)}]} {$y <= min($height - 1, $y1)} {incr y} {
    set line [expr {$height - 1 - $y}]
    lset pixels $line [string replace [lindex $pixels $line] [expr {3 * $x0}] [expr {3 * $x1 + 2}] $span]
  }
}

proc to_pixel {value} {
  upvar dbu dbu scale scale
  return [expr {int($value / double($dbu) * $scale)}]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x0 [to_pixel [$box xMin]]
  set y0 [to_pixel [$box yMin]]
  set x1 [to_pixel [$box xMax]]
  set y1 [to_pixel [$box yMax]]
  if {[$master isBlock]} {
    fill $x0 $y0 $x1 $y1 {200 200 200}
    fill $x0 $y0 $x1 $y0 {80 80 80}
    fill $x0 $y1 $x1 $y1 {80 80 80}
    fill $x0 $y0 $x0 $y1 {80 80 80}
    fill $x1 $y0 $x1 $y1 {80 80 80}
    continue
  }
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  foreach {pattern rgb} $palette {
    if {[regexp $pattern [$inst getName]]} {
      fill $x0 $y0 [expr {$x1 - 1}] [expr {$y1 - 1}] $rgb
      break
    }
  }
}

# PNG: RGB rows, each behind a filter byte of 0
proc chunk {type data} {
  set body "$type$data"
  return "[binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]"
}
set raw {}
foreach line $pixels {
  append raw "\x00" $line
}
set png "\x89PNG\r\n\x1a\n"
append png [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append png [chunk IDAT [zlib compress $raw 9]]
append png [chunk IEND {}]
set out [open $::env(IMAGE_PNG) wb]
puts -nonewline $out $png
close $out
puts "picture: $::env(IMAGE_PNG), $width x $height"
