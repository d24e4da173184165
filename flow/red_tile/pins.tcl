# each north pin takes the x of its south partner, so that a tile and the one stacked beyond it
# (R0 over R0, or MX under MX) meet straight across the channel
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set die [$block getDieArea]

# free tracks
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m5} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set clearance [expr {round(0.072 * $dbu)}]
set edge_keepout [expr {round(1.0 * $dbu)}]
set tracks {}
foreach x [[$block findTrackGrid $m5] getGridX] {
  if {$x < [$die xMin] + $edge_keepout || $x > [$die xMax] - $edge_keepout} {
    continue
  }
  set blocked 0
  foreach strap $straps {
    if {$x > [lindex $strap 0] - $clearance && $x < [lindex $strap 1] + $clearance} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend tracks $x
  }
}

# south order, west to east
proc bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}
proc interleave {first second} {
  set names {}
  foreach a $first b $second {
    lappend names $a $b
  }
  return $names
}
set south [concat \
  [interleave [bits lane_in 0 63] [bits ft_lane_in 0 63]] \
  [bits bcast_in 0 31] \
  [bits bmax_in 0 5] \
  [interleave [bits res_out 0 7] [bits ft_res_out 0 7]] \
  gate_in clk rst_n scan_en [bits scan_in 0 1] [bits scan_out 0 1] \
  [interleave [bits lead_out 0 4] [bits ft_lead_out 0 4]] \
  [bits bcast_in 32 65] \
  [interleave [bits lane_in 64 127] [bits ft_lane_in 64 127]]]

# north partners
set partners {lane_in ft_lane_out bcast_in bcast_out bmax_in bmax_out gate_in gate_out
              res_out ft_res_in lead_out ft_lead_in}

set count [llength $south]
set slots [llength $tracks]
if {$slots < 2 * $count} {
  error "pins: $count south pins need more than the $slots free M5 tracks"
}

set pin_size {0.024 0.192}
set placed 0
for {set i 0} {$i < $count} {incr i} {
  set name [lindex $south $i]
  set x [lindex $tracks [expr {round(double($i) * ($slots - 1) / ($count - 1))}]]
  set x_um [expr {double($x) / $dbu}]
  place_pin -pin_name $name -layer M5 -location [list $x_um [expr {double([$die yMin]) / $dbu}]] \
    -pin_size $pin_size -force_to_die_boundary
  incr placed
  if {[regexp {^(\w+)(\[\d+\])?$} $name -> bus index] && [dict exists $partners $bus]} {
    set partner "[dict get $partners $bus]$index"
    place_pin -pin_name $partner -layer M5 -location [list $x_um [expr {double([$die yMax]) / $dbu}]] \
      -pin_size $pin_size -force_to_die_boundary
    incr placed
  }
}

# every pin placed, partners exactly aligned
set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signals $bterm
  }
}
if {$placed != [llength $signals]} {
  error "pins: placed $placed of [llength $signals] signal pins"
}
foreach bterm $signals {
  set name [$bterm getName]
  if {![regexp {^(\w+)(\[\d+\])?$} $name -> bus index] || ![dict exists $partners $bus]} {
    continue
  }
  set north [$block findBTerm "[dict get $partners $bus]$index"]
  set south_x [[$bterm getBBox] xCenter]
  set north_x [[$north getBBox] xCenter]
  if {$south_x != $north_x} {
    error "pins: $name at $south_x and [$north getName] at $north_x"
  }
}
puts "pins: $placed pins on [llength $tracks] free M5 tracks"
