# Reorders the spine flops of each top chain by their clock tree leaf, once the tree is built.
#
# The chains are stitched on the placed design (top_stitch.tcl), before the tree exists, in a
# serpentine by location. Neighbours on a chain then sit on different leaves of the register
# tree, and each scan input, driven straight from the previous flop's output, needs its clock
# within a few ps of its neighbour's: in a trial after the tree, 7,963 scan inputs missed hold, by
# 27 ps at the median. Here each run of spine flops between two chain elements that stay (the
# tile, the lock-up latches, the port buffer) is taken leaf by leaf: the leaves in a greedy
# nearest-neighbour walk from the run's entry, and inside a leaf the flops by the same walk.
# Only leaf changes are left as scan paths between leaves. The set of flops in a run, and with
# it the chain's length and inversion count, stays the same, and the chain file is rewritten.
#
# Sourced by the clock tree step's repair script, with SCAN_CHAIN_FILE or the results folder's
# scan_chains.txt.

set block [ord::get_db_block]
set chain_file [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) : "$::env(RESULTS_DIR)/scan_chains.txt"}]
set channel [open $chain_file r]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

# location of an instance in database units
proc restitch_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# greedy nearest-neighbour order of items {key x y ...} from a point
proc restitch_walk {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    set x [lindex $item 1]
    set y [lindex $item 2]
  }
  return $order
}

# reorders one run of flops; entry is the net into the run, exit the pin that the run drives
proc restitch_run {block names entry_net exit_iterm entry_x entry_y} {
  set leaves [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "restitch: no flop $name"
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      error "restitch: $name has no clock"
    }
    lassign [restitch_point $inst] x y
    dict lappend leaves [$clock getName] [list $inst $x $y]
  }
  set groups {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set count [llength $members]
    lappend groups [list $members [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set order {}
  set x $entry_x
  set y $entry_y
  foreach group [restitch_walk $groups $x $y] {
    foreach member [restitch_walk [lindex $group 0] $x $y] {
      lappend order [lindex $member 0]
      set x [lindex $member 1]
      set y [lindex $member 2]
    }
  }

  # rewire: every scan input of the run comes off, then each takes the previous output
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  $exit_iterm disconnect
  set net $entry_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "restitch: [$inst getName] has no output net"
    }
  }
  $exit_iterm connect $net
  return [list $order [dict size $leaves]]
}

# the chain elements, in order, as {kind name parity-or-fields line}
set out_lines {}
set chain_items {}
set runs 0
set leaf_count 0
set flop_count 0
foreach line [concat $lines {""}] {
  set fields [regexp -all -inline {\S+} $line]
  set kind [lindex $fields 0]
  if {$kind eq "flop"} {
    lappend chain_items $fields
    continue
  }
  # a line that ends a run of flops: reorder the run first
  if {[llength $chain_items]} {
    set names [lmap item $chain_items {lindex $item 1}]
    set first [$block findInst [lindex $names 0]]
    set last [$block findInst [lindex $names end]]
    set entry_net [[$first findITerm SI] getNet]
    set exit_net [[$last findITerm QN] getNet]
    set exit_iterm ""
    set members [dict create]
    foreach name $names {
      dict set members $name 1
    }
    foreach iterm [$exit_net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && ![dict exists $members [$inst getName]] &&
          ($pin eq "D" && [string match DLL* [[$inst getMaster] getName]] ||
           $pin eq "A" && [string match scan_out_buffer_* [$inst getName]] ||
           $pin eq "SI")} {
        lappend exit_iterm $iterm
      }
    }
    if {[llength $exit_iterm] != 1} {
      error "restitch: the run ending on [lindex $names end] drives [llength $exit_iterm] chain elements"
    }
    set driver [$entry_net getFirstOutput]
    if {$driver eq "NULL"} {
      lassign [restitch_point $first] entry_x entry_y
    } else {
      lassign [restitch_point [$driver getInst]] entry_x entry_y
    }
    lassign [restitch_run $block $names $entry_net [lindex $exit_iterm 0] $entry_x $entry_y] order leaves
    set parity [lindex $chain_items 0 2]
    set parity [expr {1 - $parity}]
    foreach inst $order {
      set parity [expr {1 - $parity}]
      lappend out_lines "flop [$inst getName] $parity"
    }
    if {$parity != [lindex $chain_items end 2]} {
      error "restitch: the run ending on [lindex $names end] changed its parity"
    }
    incr runs
    incr leaf_count $leaves
    incr flop_count [llength $order]
    set chain_items {}
  }
  if {$line ne ""} {
    lappend out_lines $line
  }
}

set channel [open $chain_file w]
puts $channel [join $out_lines \n]
close $channel
puts "restitch: $flop_count spine flops in $runs runs over $leaf_count clock leaves, written to $chain_file"
