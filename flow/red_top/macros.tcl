set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set column_channel $::env(TOP_COLUMN_CHANNEL)
set row_channel $::env(TOP_ROW_CHANNEL)
set edge_strip $::env(TOP_EDGE_STRIP)
set site 0.054

# SRAMs stand on multiples of 2.16 um in y, the least common multiple of the row height and
# the M4 pitch, so that their M4 pins lie on tracks.
set sram_grid 2.16

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "macros: no master $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# macro instances of one master, by the first index in their name
proc macros_by_index {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp $pattern [$inst getName] -> index]} {
      error "macros: [$inst getName] has no index"
    }
    dict set found $index $inst
  }
  return $found
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# tiles
lassign [master_size red_tile] tile_width tile_height
set tiles [macros_by_index red_tile {gen_tile\\?\[(\d+)}]
if {[dict size $tiles] != 16} {
  error "macros: [dict size $tiles] tiles, expected 16"
}
set row_width [expr {4 * $tile_width + 3 * $column_channel}]
if {abs($row_width - $die_width) > 0.001} {
  error "macros: tile columns span $row_width um on a die $die_width um wide"
}
set spine_bottom [expr {$edge_strip + 2 * $tile_height + $row_channel}]
set spine_top [expr {$die_height - $spine_bottom}]

# Inner tiles k (0-3 north, 8-11 south) face the spine, outer tile k+4 stands beyond inner k.
# South tiles are mirrored about x, so that their spine-facing edge is on top.
dict for {k inst} $tiles {
  set x [expr {($k % 4) * ($tile_width + $column_channel)}]
  switch [expr {$k / 4}] {
    0 { place $inst $x $spine_top R0 }
    1 { place $inst $x [expr {$spine_top + $tile_height + $row_channel}] R0 }
    2 { place $inst $x [expr {$spine_bottom - $tile_height}] MX }
    3 { place $inst $x $edge_strip MX }
  }
}

# Port SRAMs: two rows of four facing pairs, the left one mirrored so that both pin edges
# face the pair's port_buf logic between them. Ports 0-3 and 8-11 are in the north row, 4-7
# and 12-15 in the south; 0-7 west, 8-15 east. The edge columns hold the ingress registers.
lassign [master_size fakeram7_64x256] data_width data_height
lassign [master_size fakeram7_64x21] side_width side_height
# The pairs fill the die's width between the edge columns, and their inner gap takes the rest.
# An edge column holds 1,200 ingress registers with their port buffers and hold cells: at 5.4 um
# the hold repair's cells could not be legalized there (runs top-29 and top-32, 8.1 um).
set pair_spacing 0.432
set edge_column 9.0
set row_clearance 5.4
set band_clearance 1.08
set pair_gap [snap_down [expr {($die_width - 2 * $edge_column - 2 * $pair_spacing) / 4 - 2 * $data_width}] $site]
if {$pair_gap < 10.0} {
  error "macros: $pair_gap um between the SRAMs of a pair, 10 um at least"
}
set pair_width [expr {2 * $data_width + $pair_gap}]
set middle [expr {$die_width - 2 * $edge_column - 4 * $pair_width - 2 * $pair_spacing}]
set centres [list \
  [expr {$edge_column + 0.5 * $pair_width}] \
  [expr {$edge_column + 1.5 * $pair_width + $pair_spacing}] \
  [expr {$die_width - $edge_column - 1.5 * $pair_width - $pair_spacing}] \
  [expr {$die_width - $edge_column - 0.5 * $pair_width}]]
set north_y [snap_down [expr {$spine_top - $row_clearance - $data_height}] $sram_grid]
set south_y [snap_up [expr {$spine_bottom + $row_clearance}] $sram_grid]

# The 64x21s stand in the central band under (or over) the 64x256s, all four of a pair on the
# gap's side towards the die's centre, in four columns of one each, pin edges facing the gap.
# Ingress data crosses the band from the die's edge to the gaps, and run top-3 overflowed 2,414
# times where it met two 64x21s in one column on the gap's outer side.
set north_side_y [snap_down [expr {$north_y - $band_clearance - $side_height}] $sram_grid]
set south_side_y [snap_up [expr {$south_y + $data_height + $band_clearance}] $sram_grid]
set side_pitch [snap_up [expr {$side_width + $band_clearance}] $site]
if {4 * $side_pitch > $data_width} {
  error "macros: four 64x21 columns do not fit under a 64x256"
}
set band_height [expr {$north_y - $south_y - $data_height}]
if {$band_height - $side_height - 2 * $band_clearance < 20.0} {
  error "macros: a column of the central band keeps under 20 um clear of SRAMs"
}

set data_srams [macros_by_index fakeram7_64x256 {gen_port\\?\[(\d+)}]
set side_srams [macros_by_index fakeram7_64x21 {gen_port\\?\[(\d+)}]
if {[dict size $data_srams] != 16 || [dict size $side_srams] != 16} {
  error "macros: [dict size $data_srams] 64x256 and [dict size $side_srams] 64x21, expected 16 each"
}
for {set port 0} {$port < 16} {incr port} {
  set north [expr {$port % 8 < 4}]
  set pair [expr {2 * ($port / 8) + ($port % 4) / 2}]
  set centre [lindex $centres $pair]
  set gap_west [snap_down [expr {$centre - 0.5 * $pair_gap}] $site]
  set gap_east [snap_up [expr {$centre + 0.5 * $pair_gap}] $site]
  if {$port % 2 == 0} {
    set data_x [expr {$gap_west - $data_width}]
    set orientation MY
  } else {
    set data_x $gap_east
    set orientation R0
  }
  place [dict get $data_srams $port] $data_x [expr {$north ? $north_y : $south_y}] $orientation

  set column [expr {($north ? 0 : 2) + $port % 2}]
  if {$pair < 2} {
    set side_x [expr {$gap_east + $column * $side_pitch}]
    set side_orientation R0
  } else {
    set side_x [expr {$gap_west - $side_width - $column * $side_pitch}]
    set side_orientation MY
  }
  place [dict get $side_srams $port] $side_x [expr {$north ? $north_side_y : $south_side_y}] $side_orientation
}

# placed as planned, inside the die and clear of each other
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macros: [$inst getName] leaves the die"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros: [$inst getName] overlaps [$other getName]"
    }
  }
}
puts [format "macros: 16 tiles; spine %.2f to %.2f um; SRAM rows at %.2f and %.2f um; pair gap %.2f um; %.2f um between the halves" \
  $spine_bottom $spine_top $south_y $north_y $pair_gap $middle]
