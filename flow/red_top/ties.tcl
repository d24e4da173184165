# Tie cells. Synthesis leaves one tie of each kind, and the stock repair puts one beside every
# load. That would put the outer tiles' ties in the channels, so those loads are regrouped:
# inputs on the spine-facing edge (ft_lane_in) are tied from the spine, with the net carried over
# the inner tile, and inputs on the far edge (ft_res_in, ft_lead_in) from the die's edge strip.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

foreach {variable kind} {TIELO_CELL_AND_PORT low TIEHI_CELL_AND_PORT high} {
  lassign $::env($variable) cell port
  set lib_name [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $lib_name/$cell/$port
  set tie_master($kind) [$db findMaster $cell]
  set tie_port($kind) $port
}

# tile loads of the repaired ties, grouped by tile, edge and kind
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind ""
  foreach candidate {low high} {
    if {$master eq $tie_master($candidate)} {
      set kind $candidate
    }
  }
  if {$kind eq ""} {
    continue
  }
  set net [[$inst findITerm $tie_port($kind)] getNet]
  set loads [$net getITerms]
  set tile_loads {}
  foreach iterm $loads {
    if {[[$iterm getInst] getMaster] ne $master && [[[$iterm getInst] getMaster] getName] eq "red_tile"} {
      lappend tile_loads $iterm
    }
  }
  if {![llength $tile_loads]} {
    continue
  }
  if {[llength $tile_loads] != [llength $loads] - 1} {
    error "ties: [$inst getName] drives tile pins and other loads"
  }
  foreach iterm $tile_loads {
    set tile [$iterm getInst]
    set tile_box [$tile getBBox]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "ties: [$tile getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    set tile_centre [expr {([$tile_box yMin] + [$tile_box yMax]) / 2}]
    set die_centre [expr {([$die yMin] + [$die yMax]) / 2}]
    set toward_spine [expr {($y < $tile_centre) == ($tile_centre > $die_centre)}]
    dict lappend groups [list [$tile getName] $toward_spine $kind] [list $x $iterm]
  }
  foreach iterm $tile_loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# Legal sites near each group's pins: the rows nearest the target height, then the nearest free
# site along them.
set ::tie_blocked {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend ::tie_blocked [$inst getBBox]
  }
}
proc find_site {x_target y_target width} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x_target >= [$box xMin] && $x_target + $width <= [$box xMax]} {
      lappend rows [list [expr {abs([$box yMin] - $y_target)}] $row]
    }
  }
  foreach entry [lsort -real -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set y [$box yMin]
    set height [$box dy]
    set base [expr {[$box xMin] + round(double($x_target - [$box xMin]) / $site_width) * $site_width}]
    for {set step 0} {$step < 400} {incr step} {
      set x [expr {$base + ($step % 2 ? ($step + 1) / 2 : -$step / 2) * $site_width}]
      if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach other $::tie_blocked {
        if {$x < [$other xMax] && [$other xMin] < $x + $width && $y < [$other yMax] && [$other yMin] < $y + $height} {
          set free 0
          break
        }
      }
      if {$free} {
        return [list $row $x $y]
      }
    }
  }
  error "ties: no free site near [expr {$x_target / 1000.0}] [expr {$y_target / 1000.0}]"
}

# the edge of a tile's column stack, in its half of the die, that faces the spine
proc spine_edge {tile_box north} {
  set block [ord::get_db_block]
  set edge [expr {$north ? [$tile_box yMin] : [$tile_box yMax]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "red_tile"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= [$tile_box xMin] || [$box xMin] >= [$tile_box xMax]} {
      continue
    }
    set centre [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    if {$north && [$box yMax] <= [$tile_box yMin] && [$box yMin] > $centre} {
      set edge [expr {min($edge, [$box yMin])}]
    }
    if {!$north && [$box yMin] >= [$tile_box yMax] && [$box yMax] < $centre} {
      set edge [expr {max($edge, [$box yMax])}]
    }
  }
  return $edge
}

set pins_per_tie 16
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set created 0
dict for {key members} $groups {
  lassign $key tile_name toward_spine kind
  set tile_box [[$block findInst $tile_name] getBBox]
  set north [expr {[$tile_box yMin] > ([$die yMin] + [$die yMax]) / 2}]
  if {$toward_spine} {
    set edge [spine_edge $tile_box $north]
    set y_target [expr {$north ? $edge - $row_height : $edge}]
  } else {
    set y_target [expr {$north ? [$tile_box yMax] : [$tile_box yMin] - $row_height}]
  }
  set width [$tie_master($kind) getWidth]

  set members [lsort -real -index 0 $members]
  for {set first 0} {$first < [llength $members]} {incr first $pins_per_tie} {
    set chunk [lrange $members $first [expr {$first + $pins_per_tie - 1}]]
    set x_sum 0
    foreach member $chunk {
      set x_sum [expr {$x_sum + [lindex $member 0]}]
    }
    lassign [find_site [expr {round(double($x_sum) / [llength $chunk])}] $y_target $width] row x y
    set name "tie_[string map {\\ {} . _ [ _ ] _} $tile_name]_$created"
    set tie [odb::dbInst_create $block $tie_master($kind) $name]
    $tie setOrient [$row getOrient]
    $tie setLocation $x $y
    $tie setPlacementStatus FIRM
    lappend ::tie_blocked [$tie getBBox]
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm $tie_port($kind)] connect $net
    foreach member $chunk {
      [lindex $member 1] connect $net
    }
    incr created
  }
}
global_connect
puts "ties: [dict size $groups] tile pin groups tied by $created cells outside the channels"
