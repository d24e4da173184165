set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]
set root_net [[$block findBTerm clk] getNet]

# the net feeding the buffer that drives a net, or NULL at the root or behind a gate
proc red_parent {net root_net} {
  if {$net eq $root_net} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# true where a net is reached from the root through buffers alone
proc red_ungated {net root_net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq $root_net} {
      return 1
    }
    set net [red_parent $net $root_net]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# register tree
source [file join [file dirname [info script]] cts_balance.tcl]
source [file join [file dirname [info script]] tree_report.tcl]
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
puts [format "cts_repair: register tree as built: %d registers, %.1f / %.1f / %.1f / %.1f / %.1f ps (min, p10, p50, p90, max, slow)" \
  {*}[red_tree_spread $root_net]]

# region trim (cts_tree.tcl)
red_region_trim 25.0 a
estimate_parasitics -placement

# tile tree
# From the clock port a buffer at the spine's centre feeds one buffer a tile column there, and
# each of those a buffer at the north and one at the south edge of the spine, which drive the
# inner tile's pin across the edge and the outer tile's pin over the inner tile.
set spine_y [expr {0.5 * $die_height}]
set columns {}
foreach entry $::red_tile_clocks {
  lassign $entry tile root_name
  regexp {gen_tile\\?\[(\d+)\\?\]} [$tile getName] -> index
  lassign [[$tile findITerm clk] getAvgXY] found pin_x pin_y
  dict lappend columns [expr {$index % 4}] [list $tile [expr {$index / 4 < 2 ? "north" : "south"}] \
    [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
}
# The tile tree starts at the trunk's buffer on the spine's south edge and runs to the spine's
# centre, then along the centre line to one buffer a half and one a column, and from each column
# to a buffer at the spine's north and at its south edge. There the inner tile's pin has a small
# buffer beside it and the outer tile's pin, beyond the inner tile, a BUFx24 (a BUFx16f gave the
# outer south pins 135 ps of slew in run top-20).
set tile_feed [lindex $::red_trunk_nets [expr {[info exists ::env(RED_TILE_FEED)] ? $::env(RED_TILE_FEED) : 1}]]
lassign $::red_outline spine_bottom spine_top centre_y slice_width
set die_width [red_um [$die xMax]]
set trunk_x [red_um [lindex [[[$tile_feed getFirstOutput] getInst] getLocation] 0]]
set tile_root [red_clock_buffer clk_tile_root BUFx24_ASAP7_75t_L $trunk_x $centre_y $tile_feed]
set halves {}
foreach half {0 1} {
  dict set halves $half [red_clock_buffer clk_tile_half_$half BUFx24_ASAP7_75t_L \
    [expr {(0.25 + 0.5 * $half) * $die_width}] $centre_y $tile_root]
}
dict for {column members} $columns {
  set xs [lmap member $members {lindex $member 2}]
  set column_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set column_net [red_clock_buffer clk_tile_column_$column BUFx24_ASAP7_75t_L $column_x $centre_y \
    [dict get $halves [expr {$column_x < 0.5 * $die_width ? 0 : 1}]]]
  foreach side {north south} {
    set edge_y [expr {$side eq "north" ? $spine_top - 2.0 : $spine_bottom + 2.0}]
    set side_net [red_clock_buffer clk_tile_${side}_$column BUFx24_ASAP7_75t_L $column_x $edge_y $column_net]
    foreach member $members {
      lassign $member tile tile_side pin_x pin_y
      if {$tile_side ne $side} {
        continue
      }
      set outer [expr {abs($pin_y - $edge_y) > 10.0}]
      set pin_net [red_clock_buffer clk_tile_${side}_${column}_[expr {$outer ? "outer" : "inner"}] \
        [expr {$outer ? "BUFx24_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}] $pin_x $edge_y $side_net]
      [$tile findITerm clk] connect $pin_net
    }
  }
}
puts "cts_repair: 16 tile clock pins on their own tree"

# Balance
# A tile's registers are clocked the tile's insertion delay after its pin: the mean of the
# clock tree paths in its slow view. The faster of the two trees gets a delay chain at its root,
# so that the tiles' registers and the spine's are clocked together at the slow corner.
set view [open $::env(RED_TILE_LIB_SLOW)]
set text [read $view]
close $view
set insertion {}
foreach kind {min max} {
  if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
    error "cts_repair: no ${kind}_clock_tree_path in $::env(RED_TILE_LIB_SLOW)"
  }
  lappend insertion $value
}
set insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]

proc red_tree_offset {insertion} {
  set ::clock_tree_built 1
  source $::env(TOP_SDC)
  estimate_parasitics -placement
  set spine [mean_clock_arrival clk slow]
  set sum 0.0
  foreach entry $::red_tile_clocks {
    set pin [sta::find_pin "[[lindex $entry 0] getName]/clk"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set sum [expr {$sum + [dict get $times clk slow] * 1e12}]
  }
  set tiles [expr {$sum / [llength $::red_tile_clocks] + $insertion}]
  puts [format "cts_repair: spine registers at %.1f ps, tile registers at %.1f ps (slow)" $spine $tiles]
  return [expr {$spine - $tiles}]
}

# a chain of buffers ahead of the given loads, fed by a net
proc red_delay_chain {name count net loads x y} {
  set chain_net $net
  for {set stage 0} {$stage < $count} {incr stage} {
    set chain_net [red_clock_buffer ${name}_$stage BUFx4_ASAP7_75t_L $x $y $chain_net]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $chain_net
  }
}

# The faster side waits: the tile tree behind a delay chain at its root, or the spine tree behind
# one ahead of the trunk's centre buffer, which then drives the spine tree's long first level (a
# BUFx4 there gave 58 ps and 120 ps of slew in run top-20). A chain's length is
# corrected from the measured offset, since a stage's delay depends on its load.
set stage_delay 25.0
set tile_chain {}
set spine_chain {}
foreach round {1 2 3} {
  set offset [red_tree_offset $insertion]
  set count [expr {int(round($offset / $stage_delay))}]
  if {$count > 0} {
    set input [[$block findInst clk_tile_root] findITerm A]
    red_delay_chain clk_tile_delay_${round} $count [$input getNet] [list $input] $trunk_x $centre_y
    lappend tile_chain $count
  } elseif {$count < 0} {
    set input [[$block findInst clk_trunk_2] findITerm A]
    red_delay_chain clk_spine_delay_${round} [expr {-$count}] [$input getNet] [list $input] $trunk_x $centre_y
    lappend spine_chain [expr {-$count}]
  } else {
    break
  }
}
puts "cts_repair: delay stages ahead of the tile tree: $tile_chain, ahead of the spine tree: $spine_chain"

# The edge strips' roots, fed ahead of the spine's delay line, are trimmed again, until no root
# is half a stage early.
foreach round {b c d} {
  set chains [red_region_trim 25.0 $round]
  estimate_parasitics -placement
  if {$chains == 0} {
    break
  }
}
puts [format "cts_repair: register tree after the region trim: %d registers, %.1f / %.1f / %.1f / %.1f / %.1f ps" \
  {*}[red_tree_spread $root_net]]

# SRAM clocks
# Each SRAM is clocked by a buffer of its own, fed from the net of the ungated register tree that
# makes the SRAM's clock arrive about RED_SRAM_LEAD ahead of the earliest register that drives its
# inputs, at the slow corner, with delay stages where no tap near the SRAM is early enough. The
# SRAMs' 50 ps hold needs that lead: in run top-5, with each SRAM one buffer above its nearest port
# buffer leaf, 2,483 of their input pins missed hold, by 84 ps at the median, and took most of the
# 10,436 hold buffers. An SRAM's clock pin has 25 fF, which a BUFx4 drove about 100 ps late in
# run top-24, so the buffers are BUFx24. The lead is sized at SS and shrinks by about 40% at FF, where the SRAMs'
# typical-only view keeps its 50 ps: a lead of 75 ps left 877 input pins short of hold at FF in
# run top-20, so it is 100 ps.
set sram_lead [expr {[info exists ::env(RED_SRAM_LEAD)] ? $::env(RED_SRAM_LEAD) : 100.0}]
set tap_reach [expr {100.0 * $dbu}]

# nets of the ungated register tree, from the root through buffers only
set taps {}
set queue [list $root_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] ||
        [string match clk_tile_* [$inst getName]] || [string match clk_sram_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lappend queue $output
    if {[regexp {^clk_(trunk|spine_[12]|spine_delay|tile)_} [$inst getName]]} {
      continue
    }
    # A region trim stage is a BUFx4 sized for one load. In run top-35 three SRAM buffers (BUFx24
    # inputs) on region south_1's second trim stage gave it 32.4 fF and 112.6 ps of slew at SS, and
    # the region's registers, port 6's ingress registers among them, came about 80 ps late: the
    # worst hold misses of the routed top (-91.5 ps at SS). SRAMs tap only the stronger buffers.
    if {[string match *_trim* [$inst getName]] || [string match BUFx4_* [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise]
    lassign [[$inst findITerm Y] getAvgXY] found x y
    lappend taps [list $output $arrival $x $y]
  }
}
if {![llength $taps]} {
  error "cts_repair: no buffered net below the clock root"
}

set sram_count 0
foreach entry $::red_sram_clocks {
  lassign $entry sram root_name
  set name [$sram getName]
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set earliest inf
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
      }
    }
  }
  if {$earliest == inf} {
    error "cts_repair: no register drives $name"
  }
  set target [expr {$earliest - $sram_lead}]
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  set best ""
  set fallback ""
  foreach tap $taps {
    lassign $tap net arrival x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $tap_reach} {
      continue
    }
    if {$arrival + $stage_delay <= $target + 0.5 * $stage_delay && ($best eq "" || $arrival > [lindex $best 1])} {
      set best $tap
    }
    if {$fallback eq "" || $arrival < [lindex $fallback 1]} {
      set fallback $tap
    }
  }
  if {$best eq ""} {
    set best $fallback
  }
  if {$best eq ""} {
    error "cts_repair: no register tree net within reach of $name"
  }
  lassign $best net arrival
  set stages [expr {max(1, int(round(($target - $arrival) / $stage_delay)))}]
  set x [expr {double($pin_x) / $dbu - 2.0}]
  set y [expr {double($pin_y) / $dbu}]
  set feed $net
  set label [string map {. _ [ _ ] _ \\ {}} $name]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set feed [red_clock_buffer clk_sram_${label}_$stage BUFx24_ASAP7_75t_L $x $y $feed]
  }
  [$sram findITerm clk] connect $feed
  puts [format "cts_repair: %s registers from %.1f ps, tap at %.1f ps and %d stages" $name $earliest $arrival $stages]
  lappend ::red_sram_targets [list $name $earliest [$block findInst clk_sram_${label}_0] $arrival $pin_x $pin_y]
  incr sram_count
}

# The tap's arrival is read at its driver, and the wire to the SRAM's buffer and the buffer's load
# add to it: in a trial the SRAMs came 53 ps late to 24 ps early. Each SRAM whose lead falls short
# by more than 10 ps moves its first buffer to a tap within a wider reach whose arrival, with the
# wire to the buffer at the rate that the present wire shows, comes earlier by the shortfall (the
# latest such tap), for up to six rounds. Each round reads the taps' arrivals
# again, since the SRAM buffers that it hangs on a tap load it, and a move that does not lengthen
# the SRAM's lead by at least 5 ps is undone, and that tap is not tried for that SRAM again. On run
# top-42d the leads end between 88.8 and 115.5 ps at SS and the hold repair adds 475 buffers
# (runs/top-42.rst). An SRAM without its lead takes hold buffers in front of its inputs, in the
# 10.7 um pair gaps, where they leave the ECO's whole global route with overflow (runs/top-40.rst).
proc red_sram_lead {name earliest} {
  return [expr {$earliest - [get_property [get_pins $name/clk] arrival_max_rise]}]
}
set tried [dict create]
foreach round {1 2 3 4 5 6} {
  estimate_parasitics -placement
  set fresh {}
  foreach tap $taps {
    lassign $tap net arrival x y
    set driver [$net getFirstOutput]
    lappend fresh [list $net [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise] $x $y]
  }
  set taps $fresh
  set moves {}
  set updated {}
  foreach target $::red_sram_targets {
    lassign $target name earliest first tap_arrival pin_x pin_y
    set lead [red_sram_lead $name $earliest]
    set shortfall [expr {$sram_lead - $lead}]
    set input [$first findITerm A]
    set tap_driver [[[$input getNet] getFirstOutput] getInst]
    set tap_arrival [get_property [get_pins "[$tap_driver getName]/Y"] arrival_max_rise]
    if {$shortfall > 10.0} {
      # the wire from the tap to the SRAM's first buffer, in ps per um of its present length
      lassign [$input getAvgXY] found input_x input_y
      lassign [[$tap_driver findITerm Y] getAvgXY] found tap_x tap_y
      set wire_delay [expr {[get_property [get_pins "[$first getName]/A"] arrival_max_rise] - $tap_arrival}]
      set wire_rate [expr {max($wire_delay, 0.0) / max((abs($tap_x - $input_x) + abs($tap_y - $input_y)) / double($dbu), 20.0)}]
      # a tap whose arrival plus its wire at that rate comes the shortfall earlier than the present
      # feed; of those, the latest, so that the lead is not overshot
      set best ""
      set best_arrival 0
      foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {abs($x - $input_x) + abs($y - $input_y)}]
        set predicted [expr {$arrival + $wire_rate * $distance / double($dbu)}]
        if {$distance > 1.5 * $tap_reach || $predicted > $tap_arrival + $wire_delay - $shortfall ||
            $net eq [$input getNet] || [dict exists $tried "$name [$net getName]"]} {
          continue
        }
        if {$best eq "" || $predicted > $best_arrival} {
          set best $tap
          set best_arrival $predicted
        }
      }
      if {$best ne ""} {
        lappend moves [list $name $earliest $lead $input [$input getNet] [lindex $best 0]]
        dict set tried "$name [[lindex $best 0] getName]" 1
        $input disconnect
        $input connect [lindex $best 0]
        set tap_arrival [lindex $best 1]
      }
    }
    lappend updated [list $name $earliest $first $tap_arrival $pin_x $pin_y]
  }
  set ::red_sram_targets $updated
  if {![llength $moves]} {
    puts "cts_repair: round $round, no SRAM clock buffer to move"
    break
  }
  estimate_parasitics -placement
  set undone 0
  foreach move $moves {
    lassign $move name earliest lead input old_net new_net
    set now [red_sram_lead $name $earliest]
    if {$now < $lead + 5.0} {
      $input disconnect
      $input connect $old_net
      incr undone
      puts [format "cts_repair: %s on %s: lead %.1f ps against %.1f ps before, move undone" $name [$new_net getName] $now $lead]
    }
  }
  puts "cts_repair: round $round, [llength $moves] SRAM clock buffers moved to earlier taps, $undone undone"
}
estimate_parasitics -placement
set leads {}
foreach target $::red_sram_targets {
  lassign $target name earliest
  lappend leads [expr {$earliest - [get_property [get_pins $name/clk] arrival_max_rise]}]
}
set leads [lsort -real $leads]
puts [format "cts_repair: %d SRAM clock pins on their own buffers, lead over their registers %.1f to %.1f ps (slow)" \
  $sram_count [lindex $leads 0] [lindex $leads end]]

# tile latches
# The lock-up latch after each tile's chain moves to the tile tree's net that clocks the tile.
set moved 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_tile_* [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "red_tile"} {
    error "cts_repair: [$inst getName] is not fed by a tile"
  }
  set tile_clock [[[$driver getInst] findITerm clk] getNet]
  # The latch gets a BUFx4 of its own beside it, fed from the net ahead of the tile pin's buffer,
  # so it is clocked one stage after that net like the tile's pin. On the pin's own net (run
  # top-35r) the inner tiles' BUFx4 drove the wire to the latch as well, and four latch clock pins
  # had up to 89.2 ps of slew at TT, over the 60 ps limit.
  set pin_driver [$tile_clock getFirstOutput]
  if {$pin_driver eq "NULL" || [[$pin_driver getInst] findITerm A] eq "NULL"} {
    error "cts_repair: the clock of the tile before [$inst getName] has no buffer"
  }
  set feed [[[$pin_driver getInst] findITerm A] getNet]
  lassign [$inst getLocation] x y
  set latch_net [red_clock_buffer clk_[$inst getName] BUFx4_ASAP7_75t_L [red_um $x] [red_um $y] $feed]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $latch_net
  incr moved
}
puts "cts_repair: $moved lock-up latches after the tiles on the tile tree, each on a buffer of its own"

# scan chains taken leaf by leaf of the built tree
source [file join [file dirname [info script]] ../scan/top_restitch.tcl]

detailed_placement

# repair
# Port budgets count from the mean arrival of the built tree, so the constraints are read
# again before repair. The flow clears the margins at this stage, so their values are repeated.
# The scan nets that the stitching made after placement, some of them 400 um long, get their
# slew and capacitance repaired first: the flow's own repair_design ran before them.
# The hold margin is 5 ps: in run top-6, 10 ps took the repair to its cap of 15% of the cells
# (10,394 buffers) with 14,528 endpoints to mend, some of them on axil_clk paths that only the
# flow's two-corner session shows (see signoff/pending).
# port registers
# The registers on port paths go to the mean arrival, and those that only capture inputs to
# RED_INPUT_LEAD ahead of it (port_balance.tcl), once the SRAMs' clock buffers hang on their taps:
# those buffers load the taps, and the mean moved by 15 to 17 ps after a balance ahead of them
# (runs top-29 and top-31).
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max
red_port_balance 20.0 25.0 3 -placement
detailed_placement
estimate_parasitics -placement
red_port_spread
red_tree_report "before repair"
if {[info exists ::env(RED_CTS_REPAIR)] && !$::env(RED_CTS_REPAIR)} {
  return
}

# Input buffers
# Each ingress input whose port buffer drives register inputs alone gets a delay cell as that
# buffer: HB4xp67_ASAP7_75t_R takes about 38 ps at FF and, rising, 75 ps at SS (falling up to
# 124 ps) against the BUFx2's 14 and 25 (light load), in the buffer's own place. The ingress
# registers stand in the 9.0 um edge columns between the die edge and the data SRAMs.
set swapped 0
set ::red_ingress_nets {}
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
foreach port [get_ports {ing_valid[*] ing_data[*] ing_side[*]}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set port_net [$bterm getNet]
  set iterms [$port_net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set loads [[[$buffer findITerm Y] getNet] getITerms]
  set registers 0
  foreach iterm $loads {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" &&
        [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0 || $registers != [llength $loads] - 1 || $registers > 2} {
    continue
  }
  $buffer swapMaster $delay_master
  lappend ::red_ingress_nets $port_net [[$buffer findITerm Y] getNet]
  incr swapped
}
puts "cts_repair: $swapped ingress input buffers made delay cells"
detailed_placement
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
# The platform bars every *xp* cell, and with them the kit's delay cells. Hold repair may use
# the LVT ones: a delay cell gives several buffers' delay in one place, and in run top-22 the
# repair met its cap of 11,805 buffers, most of them on the ingress port inputs. With the RVT
# ones free as well (run top-23) it chose HB4xp67_ASAP7_75t_R, up to 180 ps each at SS.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# Input hold
# A port input with a minimum delay of zero at the mean clock edge misses hold at FF by about
# 75 ps at its register (the 5% derates on the insertion), and the repair strung weak buffers
# along the input's wire, up to 1.5 ns of setup at SS (run top-27). Each such register instead
# gets its delay cells beside its input, one HB4xp67 (about 35 ps at FF, 64 ps at SS) for every
# 30 ps missed, when RED_INPUT_HOLD is 1.
if {[info exists ::env(RED_INPUT_HOLD)] && $::env(RED_INPUT_HOLD)} {
  set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in {clk scan_en} ? [continue] : $port}}]
  set cells 0
  set registers 0
  foreach path [find_timing_paths -from $inputs -path_delay min -corner fast -slack_max -5 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {![string match */D $name]} {
      continue
    }
    set count [expr {int(ceil((5.0 - [get_property $path slack]) / 30.0))}]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [get_pins $name] \
        -location [list [red_um $x] [red_um $y]] -buffer_name input_hold_${registers}_$index
      incr cells
    }
    incr registers
  }
  puts "cts_repair: $cells delay cells beside $registers registers on port inputs"
  detailed_placement
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] hold_kinds.tcl]
red_hold_kinds "before hold repair"

# The ingress inputs can be left out of the hold repair (RED_INGRESS_HOLD=0). With the edge columns
# at 5.4 um the repair's buffers for them could not be legalized in run top-29 (DPL-0036), and run
# top-31 left them out. At 9.0 um (run top-33) the repair mends them and legalization passes.
set ingress_hold [expr {![info exists ::env(RED_INGRESS_HOLD)] || $::env(RED_INGRESS_HOLD)}]
foreach net $::red_ingress_nets {
  $net setDoNotTouch [expr {!$ingress_hold}]
}
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 15} message]} {
  puts "cts_repair: hold repair stopped: $message"
}
foreach net $::red_ingress_nets {
  $net setDoNotTouch 0
}
red_hold_kinds "after hold repair"
detailed_placement
global_connect
