# usage: openroad -exit scripts/layout_picture.tcl, with ODB and PNG in the environment; SCALE (pixels per
# um) is optional. Cells are drawn in the colour of their placement region, or once the regions are
# released in that of the band box they lie in, and pins in white.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set scale [expr {[info exists ::env(SCALE)] ? $::env(SCALE) : 4.0}]
set width [expr {int(ceil(([$die xMax] - [$die xMin]) * $scale / $dbu))}]
set height [expr {int(ceil(([$die yMax] - [$die yMin]) * $scale / $dbu))}]

# palette: background, core, free cells, pins, then one colour a region
set palette {
  16 16 16   48 48 48   150 150 150   255 255 255
  230 80 60   240 170 40   90 180 90   70 140 230   170 100 210   60 190 190   220 120 170   200 200 80   120 120 230
  160 210 120   230 140 100
}
set pixels [lrepeat $height [lrepeat $width 0]]

proc paint {x0 y0 x1 y1 colour} {
  upvar pixels pixels width width height height die die scale scale dbu dbu
  set left [expr {max(0, int(($x0 - [$die xMin]) * $scale / $dbu))}]
  set right [expr {min($width - 1, int(($x1 - [$die xMin]) * $scale / $dbu))}]
  set bottom [expr {max(0, int(($y0 - [$die yMin]) * $scale / $dbu))}]
  set top [expr {min($height - 1, int(($y1 - [$die yMin]) * $scale / $dbu))}]
  for {set y $bottom} {$y <= $top} {incr y} {
    set row [expr {$height - 1 - $y}]
    set line [lindex $pixels $row]
    for {set x $left} {$x <= $right} {incr x} {
      lset line $x $colour
    }
    lset pixels $row $line
  }
}

set core [$block getCoreArea]
paint [$core xMin] [$core yMin] [$core xMax] [$core yMax] 1

set colour_of [dict create]
set bands {}
set next 4
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set colour_of [$inst getName] $next
    }
  }
  incr next
}
foreach property [odb::dbProperty_getProperties $block] {
  if {![string match "band *" [$property getName]]} continue
  lappend bands [concat $next [[odb::dbStringProperty_find $block [$property getName]] getValue]]
  incr next
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} continue
  set box [$inst getBBox]
  set colour 2
  if {[dict exists $colour_of [$inst getName]]} {
    set colour [dict get $colour_of [$inst getName]]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach band $bands {
    lassign $band number x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set colour $number
    }
  }
  paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] $colour
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] 3
  }
}

# PNG, 8-bit palette
proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
foreach line $pixels {
  append raw [binary format c 0][binary format c* $line]
}
set png [binary format H* 89504e470d0a1a0a]
append png [chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
append png [chunk PLTE [binary format c* [lmap value $palette {expr {$value > 127 ? $value - 256 : $value}}]]]
append png [chunk IDAT [zlib compress $raw 9]]
append png [chunk IEND ""]
set file [open $::env(PNG) wb]
puts -nonewline $file $png
close $file
puts "picture: $width x $height pixels, [string length $png] bytes"
