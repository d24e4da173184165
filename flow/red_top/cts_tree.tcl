# The top's clock distribution (doc/plan.rst, Clock tree): a buffered trunk from the clk pin to
# the spine's centre, a binary tree along the spine's centre line to eight slice taps, and one
# region root for each half slice. Clock gates are cloned per region and hang on the region's
# root. The tree builder then builds only the region trees and the trees behind the gates.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set root_net [[$block findBTerm clk] getNet]

proc red_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# a clock buffer at a place in um, fed by a net, driving a new clock net
proc red_clock_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "cts_tree: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# spine outline from the tiles
set spine_bottom 0.0
set spine_top [red_um [$die yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "red_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[red_um [$box yMax]] <= 0.5 * $spine_top + 1.0} {
    set spine_bottom [expr {max($spine_bottom, [red_um [$box yMax]])}]
  } else {
    set spine_top [expr {min($spine_top, [red_um [$box yMin]])}]
  }
}
set centre_y [expr {0.5 * ($spine_bottom + $spine_top)}]
set slice_width [expr {$die_width / 8.0}]
puts [format "cts_tree: spine %.2f to %.2f um, centre line %.2f um, slices %.3f um" \
  $spine_bottom $spine_top $centre_y $slice_width]

# trunk
# The pin's own wire to the spine took 186 ps in run top-13. The tile bands and their channels
# have no rows, so the trunk has buffers only at the pin, at the spine's south edge and at its
# centre.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [red_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set trunk_net $root_net
set trunk_nets {}
foreach y [list 3.0 [expr {$spine_bottom + 2.0}] $centre_y] index {0 1 2} {
  set trunk_net [red_clock_buffer clk_trunk_$index BUFx24_ASAP7_75t_L $trunk_x $y $trunk_net]
  lappend trunk_nets $trunk_net
}
set ::red_trunk_nets $trunk_nets

# spine tree
# Three levels along the centre line, which runs between the two rows of 64x21 SRAMs and meets
# no macro, end at the eight slice centres. Each branch of a level has the same length.
set level_nets [list [list $trunk_net $trunk_x]]
foreach level {1 2 3} {
  set offset [expr {$die_width / (2.0 ** ($level + 1))}]
  set next {}
  foreach entry $level_nets {
    lassign $entry net x
    foreach side {-1 1} {
      set child_x [expr {$x + $side * $offset}]
      set name clk_spine_${level}_[expr {int($child_x / $slice_width)}]
      lappend next [list [red_clock_buffer $name BUFx24_ASAP7_75t_L $child_x $centre_y $net] $child_x]
    }
  }
  set level_nets $next
}
set slice_taps {}
foreach entry $level_nets {
  lassign $entry net x
  dict set slice_taps [expr {int($x / $slice_width)}] [list $net $x]
}

# sink regions
# A half slice north or south of the centre line, or a quarter of an edge strip outside the
# tiles. The flow sources this file inside a procedure, so the outline is kept in globals.
set ::red_outline [list $spine_bottom $spine_top $centre_y $slice_width]
proc red_region {x y} {
  lassign $::red_outline spine_bottom spine_top centre_y slice_width
  set quarter [expr {min(3, max(0, int($x / (2.0 * $slice_width))))}]
  if {$y < $spine_bottom} {
    return strip_south_$quarter
  }
  if {$y > $spine_top} {
    return strip_north_$quarter
  }
  set slice [expr {min(7, max(0, int($x / $slice_width)))}]
  return [expr {$y < $centre_y ? "south" : "north"}]_$slice
}

proc red_location {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [red_um [expr {([$box xMin] + [$box xMax]) / 2}]] [red_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A gate copy stands at the register of its group nearest the group's centre, where there is
# room: a centre between two SRAMs would be legalized far away.
proc red_place_at_centroid {inst iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [red_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set best ""
  foreach iterm $iterms {
    lassign [red_location $iterm] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set place [[$iterm getInst] getLocation]
    }
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# clock gates and their registers
set gates {}
set sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match clk_trunk_* [$inst getName]]} {
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend sinks $iterm
  }
}

# Gate cloning
# Every gate drives its registers directly. A gate whose registers lie in several regions, or
# more than RED_GATE_CLUSTER of them or a wider spread than RED_GATE_SPAN in one, is cloned into
# one copy for each compact group, with the same enable and test enable. An ICGx4 drives 20 fF
# at 60 ps of slew at SS: groups of 24 registers over a region (run top-19) gave up to 266 ps,
# groups of 16 within 24 um (run top-21) 65 ps on 13 pins. Gates that also drive
# another gate, a port or a buffer (the divider's gate of axil_clk) stay whole and get a tree.
set cluster_limit [expr {[info exists ::env(RED_GATE_CLUSTER)] ? $::env(RED_GATE_CLUSTER) : 16}]
set cluster_span [expr {[info exists ::env(RED_GATE_SPAN)] ? $::env(RED_GATE_SPAN) : 24.0}]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

# groups of at most limit iterms within span um (half perimeter), by halving along the longer side
proc red_split {iterms limit span} {
  set points {}
  foreach iterm $iterms {
    lappend points [list $iterm {*}[red_location $iterm]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $limit && $width + $height <= $span || [llength $iterms] == 1} {
    return [list $iterms]
  }
  set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $half end] {lindex $point 0}]
  return [concat [red_split $first $limit $span] [red_split $second $limit $span]]
}

set gated_nets {}
set whole_gates {}
set clone_count 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set groups {}
  set whole 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(DFF|SDF|DLL|DHL)} $master]} {
      set whole 1
      break
    }
    dict lappend groups [red_region {*}[red_location $iterm]] $iterm
  }
  if {[llength [$output getBTerms]] || ![dict size $groups]} {
    set whole 1
  }
  if {$whole} {
    lappend whole_gates $gate
    continue
  }
  lappend sinks [$gate findITerm CLK]
  set clusters {}
  dict for {region members} $groups {
    lappend clusters {*}[red_split $members $cluster_limit $cluster_span]
  }
  set clusters [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $clusters]
  $gate swapMaster $gate_master
  red_place_at_centroid $gate [lindex $clusters 0]
  foreach members [lrange $clusters 1 end] {
    set name clk_gate_clone_$clone_count
    incr clone_count
    set clone [odb::dbInst_create $block $gate_master $name]
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    red_place_at_centroid $clone $members
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    lappend sinks [$clone findITerm CLK]
  }
}
puts "cts_tree: [llength $gates] clock gates, $clone_count copies of at most $cluster_limit registers within $cluster_span um"

# Whole gates
# The tree builder skips a net that already has a clock buffer, as the divider gate's net has for
# its port s_axil_aclk, so the registers behind a whole gate move to a buffer of their own. Gates
# behind it get a net of their own in the same way.
set queue $whole_gates
while {[llength $queue]} {
  set queue [lassign $queue gate]
  set output [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(DFF|SDF|DLL|DHL)} $master]} {
      lappend registers $iterm
    } elseif {[string match ICG* $master]} {
      lappend queue [$iterm getInst]
    }
  }
  if {![llength $registers]} {
    continue
  }
  lassign [red_location [$gate findITerm GCLK]] x y
  set net [red_clock_buffer clk_whole_[llength $gated_nets] BUFx24_ASAP7_75t_L $x $y $output]
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $net
  }
  lappend gated_nets $net
}
puts "cts_tree: [llength $whole_gates] gates kept whole, [llength $gated_nets] nets behind them"

# A whole gate has a buffer, a tree and any nested gate behind it, so it is clocked from a root
# of its own, which the region trim brings to the spine's registers like any other root (in run
# top-20 the axil_clk registers came 160 to 220 ps after the clk registers on a gate root).
set whole_roots {}
foreach gate $whole_gates {
  lappend whole_roots [$gate findITerm CLK]
}

# region roots
# Each half slice has two roots beside its slice tap on the centre line, which is free of macros:
# one for its clock gates and one for its ungated registers, which the trim after the build
# delays by the gates' own delay (cts_repair.tcl). The edge strips' quarter roots are fed from
# a buffer beside the trunk's first one: one tree over a whole strip, 327 um long and 6 um tall,
# gave 89 ps of slew at SS (run top-20).
set regions {}
foreach iterm $whole_roots {
  dict lappend regions [list [red_region {*}[red_location $iterm]] whole] $iterm
}
foreach iterm $sinks {
  set master [[[$iterm getInst] getMaster] getName]
  set kind [expr {[string match ICG* $master] ? "gates" : "region"}]
  dict lappend regions [list [red_region {*}[red_location $iterm]] $kind] $iterm
}
set region_nets {}
set ::red_region_roots {}
dict for {key members} $regions {
  lassign $key region kind
  if {[string match strip_* $region]} {
    lassign [split $region _] strip side quarter
    set y [expr {$side eq "south" ? 3.0 : [red_um [$die yMax]] - 3.0}]
    if {![info exists strip_feed($side)]} {
      set strip_feed($side) [red_clock_buffer clk_strip_$side BUFx24_ASAP7_75t_L $trunk_x $y [lindex $trunk_nets 0]]
    }
    set feed $strip_feed($side)
    set x [expr {(2 * $quarter + 1) * $slice_width}]
  } else {
    lassign [split $region _] half slice
    lassign [dict get $slice_taps $slice] feed x
    set y [expr {$half eq "south" ? $centre_y - 2.0 : $centre_y + 2.0}]
  }
  set net [red_clock_buffer clk_${kind}_$region BUFx24_ASAP7_75t_L $x $y $feed]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  lappend region_nets $net
  lappend ::red_region_roots [list $region $kind clk_${kind}_$region]
  puts [format "cts_tree: %-6s %-12s %5d sinks" $kind $region [llength $members]]
}

# The trunk and the spine tree get double width and spacing; the region trees carry no rule
# (run top-5: a rule on the egress rows' nets took tracks that the global route lacked). The
# detailed route keeps the spacing at the layers' own width (drt_rules.tcl).
create_ndr -name clk_trunk -spacing *2 -width *2
foreach net [concat $trunk_nets [lmap entry $level_nets {lindex $entry 0}]] {
  assign_ndr -ndr clk_trunk -net [$net getName]
}
foreach level {1 2} {
  foreach inst [$block getInsts] {
    if {[string match clk_spine_${level}_* [$inst getName]]} {
      assign_ndr -ndr clk_trunk -net [[[$inst findITerm Y] getNet] getName]
    }
  }
}
assign_ndr -ndr clk_trunk -net [[[[$block findInst clk_trunk_0] findITerm A] getNet] getName]

set names [lmap net [concat $region_nets $gated_nets] {$net getName}]
# Leaves of at most 12 sinks within 20 um: with the builder's own choice (up to 30 sinks within
# 50 um) a leaf of a gate root drove 25 gates with 419 ps of slew (trial top-24), and limits on
# its macro clustering changed nothing (run top-25).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -sink_clustering_size 12 -sink_clustering_max_diameter 20 -clk_nets [join $names " "]]
puts "cts_tree: [llength $region_nets] region and gate roots and [llength $gated_nets] gated nets for the tree builder"

# register clock arrivals at the slow corner below a net, through buffers and clock gates
proc red_arrivals_below {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match BUF* $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      set output NULL
    }
    if {$output ne "NULL"} {
      lappend arrivals {*}[red_arrivals_below $output]
    } elseif {[regexp {^(DFF|SDF)} $master] && $pin eq "CLK"} {
      lappend arrivals [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    }
  }
  return $arrivals
}

proc red_mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
}

# Region trim
# Every root whose registers come more than half a stage before the target, the median of the
# gate roots' mean arrivals in the spine at the slow corner, gets a chain of delay buffers
# between its slice tap and its input. The ungated registers so wait for the gates' own delay,
# and the edge strips' roots, fed from the trunk's first buffer, for the spine tree.
proc red_region_trim {stage_delay label} {
  set block [ord::get_db_block]
  set means {}
  foreach entry $::red_region_roots {
    lassign $entry region kind name
    set root [$block findInst $name]
    if {$root eq "NULL"} {
      error "cts_tree: root $name is gone after the build"
    }
    set arrivals [red_arrivals_below [[$root findITerm Y] getNet]]
    if {![llength $arrivals]} {
      continue
    }
    dict set means $name [list [red_mean $arrivals] [llength $arrivals] $region]
  }
  set spine {}
  dict for {name entry} $means {
    if {[string match clk_gates_* $name] && ![string match *strip_* $name]} {
      lappend spine [lindex $entry 0]
    }
  }
  set spine [lsort -real $spine]
  set target [lindex $spine [expr {[llength $spine] / 2}]]
  set chains 0
  set stages 0

  # A strip's roots share the delay that all of them need, ahead of the strip's feed buffer.
  foreach side {south north} {
    set feed [$block findInst clk_strip_$side]
    if {$feed eq "NULL"} {
      continue
    }
    set lengths {}
    dict for {name entry} $means {
      if {[string match *strip_${side}_* $name]} {
        lappend lengths [expr {int(round(($target - [lindex $entry 0]) / $stage_delay))}]
      }
    }
    set shared [tcl::mathfunc::min {*}$lengths]
    if {$shared <= 0} {
      continue
    }
    set input [$feed findITerm A]
    set net [$input getNet]
    lassign [$feed getLocation] x y
    for {set index 0} {$index < $shared} {incr index} {
      set net [red_clock_buffer clk_strip_${side}_trim${label}_$index \
        [expr {$index == $shared - 1 ? "BUFx24_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}] [red_um $x] [red_um $y] $net]
    }
    $input disconnect
    $input connect $net
    incr chains
    incr stages $shared
    dict for {name entry} $means {
      if {[string match *strip_${side}_* $name]} {
        dict set means $name [lreplace $entry 0 0 [expr {[lindex $entry 0] + $shared * $stage_delay}]]
      }
    }
    puts "cts_tree: $shared stages shared by the $side strip's roots"
  }

  dict for {name entry} $means {
    lassign $entry mean count region
    set length [expr {int(round(($target - $mean) / $stage_delay))}]
    puts [format "cts_tree: root %-28s %5d registers, mean %.1f ps, target %.1f ps, %d trim stages" \
      $name $count $mean $target [expr {max(0, $length)}]]
    if {$length <= 0} {
      continue
    }
    set root [$block findInst $name]
    set input [$root findITerm A]
    set feed [$input getNet]
    lassign [$root getLocation] x y
    for {set index 0} {$index < $length} {incr index} {
      set feed [red_clock_buffer ${name}_trim${label}_$index BUFx4_ASAP7_75t_L [red_um $x] [red_um $y] $feed]
    }
    $input disconnect
    $input connect $feed
    incr chains
    incr stages $length
  }
  puts [format "cts_tree: trim target %.1f ps, %d chains of %d stages" $target $chains $stages]
  return $chains
}
