# Holds a placed database and the flow's settings to the floorplan and scan targets of the
# plan. Run in openroad with FLOORPLAN_ODB, FLOORPLAN_DESIGN (red_tile or red_top) and
# FLOORPLAN_CONFIG (the level's config.mk). Prints one line per fault and exits 1 on any.

set design $::env(FLOORPLAN_DESIGN)
set config_file $::env(FLOORPLAN_CONFIG)
read_db $::env(FLOORPLAN_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# targets
switch $design {
  red_tile {
    set top_layer M5
    set aspect_target 0.75
    set utilization_range {0.45 0.62}
  }
  red_top {
    set top_layer M7
  }
  default {
    error "check_floorplan: unknown design $design"
  }
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# flow settings
set config [open $config_file]
set settings [read $config]
close $config
if {![regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $settings -> max_layer]} {
  fault "settings: $config_file sets no MAX_ROUTING_LAYER"
} elseif {$max_layer ne $top_layer} {
  fault "settings: MAX_ROUTING_LAYER is $max_layer, the plan's top layer is $top_layer"
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    fault "placement: [$inst getName] is not placed"
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match DFF* $name] || [string match SDF* $name]} {
    incr flops
    if {[string match SDF* $name]} {
      incr scan_flops
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "outline: die %.3f x %.3f um, core %.1f um2, cells %.1f um2, macros %.1f um2" \
  $die_width $die_height $core_area $cell_area $macro_area]

if {$design eq "red_tile"} {
  set aspect [expr {$die_height / $die_width}]
  if {abs($aspect - $aspect_target) > 0.03 * $aspect_target} {
    fault [format "outline: height:width %.3f, target %.2f within 3%%" $aspect $aspect_target]
  }
  set utilization [expr {$cell_area / $core_area}]
  lassign $utilization_range low high
  puts [format "utilization: %.1f%%" [expr {100 * $utilization}]]
  if {$utilization < $low || $utilization > $high} {
    fault [format "utilization: %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
      [expr {100 * $low}] [expr {100 * $high}]]
  }
}

# scan: every flop a scan flop
puts "scan: $scan_flops scan flops of $flops flops"
if {$flops == 0} {
  fault "scan: no flops found"
} elseif {$scan_flops != $flops} {
  fault "scan: [expr {$flops - $scan_flops}] flops are not scan flops"
}

# pins: side and layer
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

proc pin_layer_level {bterm} {
  set level 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $level} {
        set level [$layer getRoutingLevel]
      }
    }
  }
  return $level
}

if {$design eq "red_tile"} {
  set north_buses {ft_lane_out bcast_out bmax_out gate_out ft_res_in ft_lead_in}
} else {
  set north_buses {egr_valid egr_ready egr_data egr_side}
  set south_buses {clk rst_n s_axil_aclk s_axil_aresetn s_axil_awvalid s_axil_awready s_axil_awaddr
                   s_axil_wvalid s_axil_wready s_axil_wdata s_axil_wstrb s_axil_bvalid s_axil_bready
                   s_axil_bresp s_axil_arvalid s_axil_arready s_axil_araddr s_axil_rvalid s_axil_rready
                   s_axil_rdata s_axil_rresp scan_en scan_in scan_out}
}

set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  regexp {^([^\[]+)(\[(\d+)\])?$} $name -> bus - index
  set side [pin_side $bterm]
  set level [pin_layer_level $bterm]
  if {$level == 0} {
    fault "pins: $name has no shape"
    continue
  }
  if {$level > $top_level} {
    fault "pins: $name is above $top_layer"
  }
  if {$design eq "red_tile"} {
    set expected [expr {$bus in $north_buses ? "north" : "south"}]
  } elseif {$bus in $north_buses} {
    set expected north
  } elseif {$bus in $south_buses} {
    set expected south
  } else {
    # ingress: ports 0-7 west, 8-15 east
    switch $bus {
      ing_data { set port [expr {$index / 128}] }
      ing_side { set port [expr {$index / 21}] }
      default { set port $index }
    }
    set expected [expr {$port < 8 ? "west" : "east"}]
  }
  if {$side ne $expected} {
    fault "pins: $name is on the $side side, the plan puts it $expected"
  }
}
puts "pins: $pins signal pins checked"

# tile feedthrough pairs: equal x within one M5 track
if {$design eq "red_tile"} {
  set pitch [[$tech findLayer M5] getPitch]
  set pairs 0
  foreach {south north} {lane_in ft_lane_out bcast_in bcast_out bmax_in bmax_out gate_in gate_out
                          res_out ft_res_in lead_out ft_lead_in} {
    foreach bterm [$block getBTerms] {
      if {![regexp "^${south}(\\\[\\d+\\\])?\$" [$bterm getName] -> index]} {
        continue
      }
      set partner [$block findBTerm "${north}${index}"]
      if {$partner eq "NULL"} {
        fault "feedthrough: [$bterm getName] has no partner ${north}${index}"
        continue
      }
      set offset [expr {abs([[$bterm getBBox] xCenter] - [[$partner getBBox] xCenter])}]
      if {$offset >= $pitch} {
        fault "feedthrough: [$bterm getName] and [$partner getName] are [um $offset] um apart"
      }
      incr pairs
    }
  }
  puts "feedthrough: $pairs pin pairs checked"
  if {$pairs == 0} {
    fault "feedthrough: no pin pairs found"
  }
}

# top: tile and SRAM orientation, channels and their keep-outs
if {$design eq "red_top"} {
  set tiles {}
  set srams 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    if {$master eq "red_tile"} {
      if {![regexp {gen_tile\\?\[(\d+)} [$inst getName] -> k]} {
        fault "macros: tile [$inst getName] has no index"
        continue
      }
      set expected [expr {$k < 8 ? "R0" : "MX"}]
      if {$orient ne $expected} {
        fault "macros: tile $k is $orient, the plan puts it $expected"
      }
      dict set tiles $k $inst
    } elseif {$master eq "fakeram7_64x256"} {
      incr srams
      if {$orient ni {R0 MY MX R180}} {
        fault "macros: [$inst getName] is $orient"
      }
    } elseif {$master eq "fakeram7_64x21"} {
      incr srams
    }
  }
  if {[dict size $tiles] != 16} {
    fault "macros: [dict size $tiles] tiles placed, the plan has 16"
  }
  if {$srams != 32} {
    fault "macros: $srams SRAMs placed, the plan has 32"
  }

  # gaps between neighbouring tiles: at most 8 um, and no standard cell inside
  set channels {}
  for {set k 0} {$k < 16} {incr k} {
    if {![dict exists $tiles $k]} {
      continue
    }
    set box [[dict get $tiles $k] getBBox]
    if {$k % 4 != 3 && [dict exists $tiles [expr {$k + 1}]]} {
      set east [[dict get $tiles [expr {$k + 1}]] getBBox]
      lappend channels [list "columns $k-[expr {$k + 1}]" [$box xMax] [$box yMin] [$east xMin] [$box yMax]]
    }
    if {($k < 4 || ($k >= 8 && $k < 12)) && [dict exists $tiles [expr {$k + 4}]]} {
      set outer [[dict get $tiles [expr {$k + 4}]] getBBox]
      if {$k < 4} {
        lappend channels [list "rows $k-[expr {$k + 4}]" [$box xMin] [$box yMax] [$box xMax] [$outer yMin]]
      } else {
        lappend channels [list "rows $k-[expr {$k + 4}]" [$box xMin] [$outer yMax] [$box xMax] [$box yMin]]
      }
    }
  }
  foreach channel $channels {
    lassign $channel label x0 y0 x1 y1
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    if {[um $width] > 8.0 + 1e-6} {
      fault [format "channels: %s is %.3f um wide, over 8 um" $label [um $width]]
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        fault "channels: [$inst getName] stands in the channel between $label"
      }
    }
  }
  puts "channels: [llength $channels] checked"
  if {[llength $channels] == 0} {
    fault "channels: none found"
  }
}

if {[llength $faults]} {
  foreach text [lrange $faults 0 49] {
    puts "FAIL $text"
  }
  puts "check_floorplan $design: FAILED, [llength $faults] faults"
  exit 1
}
puts "check_floorplan $design: passed"
exit 0
