# Latency balance of the spine's register tree, after the tree builder.
#
# The builder balances the registers on the ungated clock, and the clock gates as sinks of their
# own, but not the subtrees behind the gates: in run top-5 the registers' clock arrivals spread
# from 573 to 883 ps at the slow corner (660 to 805 ps from the 10th to the 90th percentile), and
# the hold misses between early and late branches took thousands of hold buffers.
#
# This step walks the tree from the root through buffers, inverters and clock gates. For every
# branch it knows the earliest and the latest register below it. A branch whose earliest register
# is clocked well before the target, the given percentile of all register arrivals, gets a chain
# of delay buffers ahead of its driver, as long as that moves its latest register no later than
# the latest register of the whole tree. Branches are delayed as high in the tree as possible,
# so that one chain serves many registers. Tile clock pins, SRAM clock pins and the tile tree
# are not on this tree at this point (cts_setup.tcl).
#
# Procedures only: cts_repair.tcl calls red_balance_tree with the STA loaded.

# clock arrival of a pin at the slow corner
proc red_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# the loads of a clock net: a list of {kind iterm output_net}, kind being branch or sink
proc red_tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads [list branch $iterm $output]
      }
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend loads [list branch $iterm $output]
      }
    } elseif {$pin eq "CLK"} {
      lappend loads [list sink $iterm ""]
    }
  }
  return $loads
}

# earliest and latest register arrival below a net, memoised in the array named by bounds_name
proc red_tree_bounds {net bounds_name} {
  upvar $bounds_name bounds
  set key [$net getId]
  if {[info exists bounds($key)]} {
    return $bounds($key)
  }
  set low inf
  set high -inf
  foreach load [red_tree_loads $net] {
    lassign $load kind iterm output
    if {$kind eq "sink"} {
      set arrival [red_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
      }
    } else {
      lassign [red_tree_bounds $output bounds] child_low child_high
      set low [expr {min($low, $child_low)}]
      set high [expr {max($high, $child_high)}]
    }
  }
  set bounds($key) [list $low $high]
  return $bounds($key)
}

# chain of delay buffers between a net and one load pin, placed at the load
proc red_delay_ahead {iterm count prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  $iterm disconnect
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [red_clock_buffer ${prefix}_$stage BUFx4_ASAP7_75t_L $x $y $net]
  }
  $iterm connect $net
}

# Balances the tree below root_net towards the given percentile of the register arrivals, or
# towards a target in ps where one is given. Returns the number of chains and of buffers added
# and the target.
proc red_balance_tree {root_net percentile stage_delay {target ""}} {
  set block [ord::get_db_block]
  array set bounds {}

  # all register arrivals, for the target
  set arrivals {}
  set queue [list $root_net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach load [red_tree_loads $net] {
      lassign $load kind iterm output
      if {$kind eq "sink"} {
        set arrival [red_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
          lappend arrivals $arrival
        }
      } else {
        lappend queue $output
      }
    }
  }
  if {[llength $arrivals] < 100} {
    error "cts_balance: only [llength $arrivals] clocked registers below [$root_net getName]"
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  if {$target eq ""} {
    set target [lindex $arrivals [expr {int($percentile / 100.0 * ($count - 1))}]]
  }
  set ceiling [lindex $arrivals end]
  puts [format "cts_balance: %d registers from %.1f to %.1f ps, target %.1f ps (percentile %s), stage %.1f ps" \
    $count [lindex $arrivals 0] $ceiling $target $percentile $stage_delay]

  # top down: each branch is delayed by whole stages, by as much as brings its earliest register
  # nearest the target without its latest passing the ceiling, counting what the branches above
  # it were given already
  set chains 0
  set buffers 0
  set queue [list [list $root_net 0.0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net shift
    foreach load [red_tree_loads $net] {
      lassign $load kind iterm output
      if {$kind ne "branch"} {
        continue
      }
      lassign [red_tree_bounds $output bounds] low high
      if {$low == inf} {
        continue
      }
      set low [expr {$low + $shift}]
      set high [expr {$high + $shift}]
      set stages [expr {int(floor(($target - $low) / $stage_delay))}]
      set room [expr {int(floor(($ceiling - $high) / $stage_delay))}]
      set stages [expr {min($stages, $room)}]
      set child_shift $shift
      if {$stages > 0} {
        red_delay_ahead $iterm $stages "clk_balance_[incr ::red_balance_chain]"
        incr chains
        incr buffers $stages
        set child_shift [expr {$shift + $stages * $stage_delay}]
      }
      lappend queue [list $output $child_shift]
    }
  }
  return [list $chains $buffers $target]
}

# spread of the register arrivals below a net: count, minimum, 10th, 50th and 90th percentile,
# maximum
proc red_tree_spread {root_net} {
  set arrivals {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [red_tree_loads $net] {
      lassign $load kind iterm output
      if {$kind eq "sink"} {
        set arrival [red_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
          lappend arrivals $arrival
        }
      } else {
        lappend queue $output
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  set n [llength $arrivals]
  if {$n == 0} {
    error "cts_balance: no clocked registers below [$root_net getName]"
  }
  return [list $n [lindex $arrivals 0] [lindex $arrivals [expr {$n / 10}]] \
    [lindex $arrivals [expr {$n / 2}]] [lindex $arrivals [expr {9 * $n / 10}]] [lindex $arrivals end]]
}
