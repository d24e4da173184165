# Outlines of the die, macros, cells, channel blockages and pins, one box a line in um, for
# images.py to draw.
read_db $::env(TOP_IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(TOP_IMAGE_BOXES) w]

proc box {out kind rect} {
  global dbu
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {double([$rect xMin]) / $dbu}] [expr {double([$rect yMin]) / $dbu}] \
    [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
}

box $out die [$block getDieArea]
foreach blockage [$block getBlockages] {
  box $out blockage [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getName] eq "red_tile"} {
    box $out tile [$inst getBBox]
  } elseif {[$master isBlock]} {
    box $out sram [$inst getBBox]
  } elseif {[string match TAPCELL* [$master getName]]} {
    box $out tap [$inst getBBox]
  } else {
    box $out cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      box $out pin [$pin getBBox]
    }
  }
}
close $out
