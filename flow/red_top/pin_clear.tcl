# Die pins clear of the power straps, before the global route (sourced by grt_layers.tcl).
#
# The top's core is its die, so the grid's straps run to within a few tens of nanometres of the
# die edge, and the pin placer put pins on the same layer over a strap's end or right beside it:
# in run top-6 the detailed router left spacing, end-of-line and short violations between VSS and
# egress pins on M7 at the north edge and AXI4-Lite and scan pins on M5 at the south edge, pass
# after pass. This step moves each such pin along its edge to the nearest free track of its layer
# whose pin, with a clearance on both sides, lies clear of every strap that reaches the edge, and
# that no other pin takes. It runs before any signal is routed, and a pin moves by a few tracks at most.
# It fails if a pin finds no free track within 4 um.

proc red_pin_clear {{clearance 0.1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set clear [expr {int(round($clearance * $dbu))}]
  set reach [expr {int(round(0.5 * $dbu))}]
  set search [expr {int(round(4.0 * $dbu))}]

  # edge of a box: the die edge it touches, or "" for none
  proc ::red_pin_edge {box die} {
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return ""
  }

  # strap spans along each edge, per layer: {layer edge} -> list of {lo hi}
  set straps [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} { continue }
        set layer [[$box getTechLayer] getName]
        if {[$box yMax] >= [$die yMax] - $reach} {
          dict lappend straps [list $layer north] [list [$box xMin] [$box xMax]]
        }
        if {[$box yMin] <= [$die yMin] + $reach} {
          dict lappend straps [list $layer south] [list [$box xMin] [$box xMax]]
        }
        if {[$box xMin] <= [$die xMin] + $reach} {
          dict lappend straps [list $layer west] [list [$box yMin] [$box yMax]]
        }
        if {[$box xMax] >= [$die xMax] - $reach} {
          dict lappend straps [list $layer east] [list [$box yMin] [$box yMax]]
        }
      }
    }
  }

  # pins along each edge, per layer: {layer edge} -> list of {lo hi bterm}
  set pins [dict create]
  set items {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edge [red_pin_edge $box $die]
        if {$edge eq ""} { continue }
        set layer [[$box getTechLayer] getName]
        if {$edge in {north south}} {
          set span [list [$box xMin] [$box xMax]]
        } else {
          set span [list [$box yMin] [$box yMax]]
        }
        dict lappend pins [list $layer $edge] [concat $span [$bterm getName]]
        lappend items [list $bterm $bpin $box $layer $edge $span]
      }
    }
  }

  proc ::red_pin_blocked {lo hi clear spans {self ""}} {
    foreach span $spans {
      lassign $span slo shi name
      if {$self ne "" && $name eq $self} { continue }
      if {$lo - $clear < $shi && $hi + $clear > $slo} { return 1 }
    }
    return 0
  }

  set moved 0
  foreach item $items {
    lassign $item bterm bpin box layer edge span
    set key [list $layer $edge]
    set strap_spans [expr {[dict exists $straps $key] ? [dict get $straps $key] : {}}]
    lassign $span lo hi
    set name [$bterm getName]
    if {![red_pin_blocked $lo $hi $clear $strap_spans]} { continue }
    # tracks of the layer along the edge
    set tech_layer [$box getTechLayer]
    set grid [$block findTrackGrid $tech_layer]
    if {$grid eq "NULL"} { error "pin_clear: no tracks on $layer" }
    set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
    set width [expr {$hi - $lo}]
    set centre [expr {($lo + $hi) / 2}]
    set best ""
    foreach track $tracks {
      set distance [expr {abs($track - $centre)}]
      if {$distance > $search || ($best ne "" && $distance >= [lindex $best 0])} { continue }
      set new_lo [expr {$track - $width / 2}]
      set new_hi [expr {$new_lo + $width}]
      if {[red_pin_blocked $new_lo $new_hi $clear $strap_spans]} { continue }
      if {[red_pin_blocked $new_lo $new_hi 0 [dict get $pins $key] $name]} { continue }
      set best [list $distance $new_lo $new_hi]
    }
    if {$best eq ""} { error "pin_clear: no free track within 4 um for $name on $layer ($edge)" }
    lassign $best distance new_lo new_hi
    if {$edge in {north south}} {
      set coords [list $new_lo [$box yMin] $new_hi [$box yMax]]
    } else {
      set coords [list [$box xMin] $new_lo [$box xMax] $new_hi]
    }
    # the pin's list for this edge takes the new span, so that later pins keep clear of it
    set spans {}
    foreach entry [dict get $pins $key] {
      if {[lindex $entry 2] ne $name} { lappend spans $entry }
    }
    lappend spans [list $new_lo $new_hi $name]
    dict set pins $key $spans
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $tech_layer {*}$coords
    incr moved
    puts [format "pin_clear: %s on %s moved by %.3f um" $name $layer [expr {double($distance) / $dbu}]]
  }
  puts "pin_clear: $moved pins moved clear of the straps"
  return $moved
}
