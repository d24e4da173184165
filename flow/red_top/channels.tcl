# The tile rows and the channels between the tiles hold no top-level cells. Their rows are
# removed and the channels are covered by hard placement blockages, so that no later step
# (taps, repair, legalisation) can put a cell there. Rows remain in the spine and the edge strips.
set block [ord::get_db_block]
set die [$block getDieArea]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "red_tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 16} {
  error "channels: [llength $tiles] tiles placed, expected 16"
}

# tile bands, north and south of the die's centre
set centre [expr {([$die yMin] + [$die yMax]) / 2}]
foreach side {north south} {
  set band_bottom($side) [$die yMax]
  set band_top($side) [$die yMin]
}
foreach inst $tiles {
  set box [$inst getBBox]
  set side [expr {[$box yMin] > $centre ? "north" : "south"}]
  set band_bottom($side) [expr {min($band_bottom($side), [$box yMin])}]
  set band_top($side) [expr {max($band_top($side), [$box yMax])}]
}

# rows
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach side {north south} {
    if {[$box yMin] < $band_top($side) && [$box yMax] > $band_bottom($side)} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}

# Channels: every part of a tile band that no tile covers. The band is cut at the tile edges
# into a grid, and each free cell of that grid gets a blockage.
set blockages 0
foreach side {north south} {
  set xs [list [$die xMin] [$die xMax]]
  set ys [list $band_bottom($side) $band_top($side)]
  foreach inst $tiles {
    set box [$inst getBBox]
    if {[$box yMin] >= $band_bottom($side) && [$box yMax] <= $band_top($side)} {
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x0 [lindex $xs $i]
      set x1 [lindex $xs [expr {$i + 1}]]
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      set covered 0
      foreach inst $tiles {
        set box [$inst getBBox]
        if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        odb::dbBlockage_create $block $x0 $y0 $x1 $y1
        incr blockages
      }
    }
  }
}

# the spine and both edge strips keep their rows
if {![llength [$block getRows]]} {
  error "channels: no rows left"
}
puts "channels: $removed rows removed from the tile bands, $blockages channel blockages"
