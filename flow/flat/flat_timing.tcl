set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
file delete $reports/summary.rpt
set failures {}

proc readable {path} {
  if {![file readable $path]} {
    error "flat timing: cannot read $path"
  }
  return $path
}

# Runs a read or link step with its messages captured. Every warning of those steps is a
# failure, because an unmatched net or a black box leaves paths untimed without an error.
proc captured {step body {allowed {}}} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result options]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    return -options $options $result
  }
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error) (\d+)?} $line -> kind number] && !($kind eq "Warning" && $number in $allowed)} {
      error "flat timing: $step: $line"
    }
  }
  return $text
}

proc tile_index {name} {
  if {[regexp {^gen_tile\[(\d+)\]\.u_tile/} $name -> index]} {
    return $index
  }
  return -1
}

# Clock latency at a register's clock pin, midway between its early and late arrival, or empty
# where no clock arrives. A pin on an ideal clock has the clock's ideal latency, since its
# arrivals hold the unbuilt net's delay.
proc latency {pin} {
  if {[info exists ::ideal_latency] && [tile_index [get_full_name $pin]] < 0} {
    return $::ideal_latency
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {!([string is double -strict $early] && [string is double -strict $late]
        && abs($early) < 1e9 && abs($late) < 1e9)} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# libraries
foreach lib [concat $::env(FLAT_LIBS) $::env(FLAT_SRAM_LIBS)] {
  read_liberty [readable $lib]
}

# netlists
captured link {
  read_verilog [readable $::env(FLAT_TILE_NETLIST)]
  read_verilog [readable $::env(FLAT_TOP_NETLIST)]
  link_design red_top
}

set black_boxes {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set instance [$leaves next]
  if {[$instance liberty_cell] eq "NULL"} {
    lappend black_boxes [get_full_name $instance]
  }
}
$leaves finish
if {[llength $black_boxes]} {
  error "flat timing: [llength $black_boxes] instances without a Liberty cell, first [lindex $black_boxes 0]"
}

set tiles [dict create]
foreach cell [get_cells -filter "ref_name == red_tile" *] {
  dict set tiles [tile_index "[get_full_name $cell]/"] [get_full_name $cell]
}
if {[dict size $tiles] != $::env(FLAT_TILE_COUNT) || [dict exists $tiles -1]} {
  error "flat timing: found tiles [dict values $tiles], expected $::env(FLAT_TILE_COUNT)"
}
puts "flat timing: [sta::network_leaf_instance_count] leaf cells, [dict size $tiles] tiles"

# parasitics
# The top comes first: a net read at the top replaces its whole network, while a tile's port
# net read under -path joins the network of the top net outside the port.
captured "top parasitics" {
  read_spef [readable $::env(FLAT_TOP_SPEF)]
}
dict for {index tile} $tiles {
  captured "parasitics of $tile" {
    read_spef -path $tile [readable $::env(FLAT_TILE_SPEF)]
  }
}

# A driver without a load (a tree's dummy load cell, an unused input port) has no net to
# annotate and is skipped. Every other driver must be annotated.
set annotation [captured annotation {
  report_parasitic_annotation -report_unannotated
}]
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) partially unannotated} $name -> count] && $count > 0} {
    error "flat timing: $count drivers are partially annotated"
  }
  if {$name eq "" || [string match "Found *" $name] || [string match "*:" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "flat timing: unannotated driver $name not found"
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $connected finish
  if {$loads} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > $::env(FLAT_UNANNOTATED_LIMIT)} {
  error "flat timing: [llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}

# constraints
set top_tree $::env(FLAT_TOP_TREE)
if {$top_tree} {
  set ::clock_tree_built 1
}
# OpenSTA drops the output delay that the constraints put on the forwarded clock's own port
# (warning 441). No path ends there, so nothing is lost.
captured constraints {
  source [readable $::env(FLAT_SDC)]
} 441

# Before the top's tree is built, each tile's tree is timed from an ideal edge at the first
# cells behind its clock port (clock clk_tiles, with the uncertainty that the constraints give
# every clock), and the top's ideal clocks get the tiles' mean insertion delay, to which the
# top's tree is to be balanced.
if {!$top_tree} {
  set tile_clock_pins {}
  dict for {index tile} $tiles {
    set port [sta::find_pin $tile/clk]
    set connected [$port connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && [$other is_leaf] && [tile_index [get_full_name $other]] == $index} {
        lappend tile_clock_pins $other
      }
    }
    $connected finish
  }
  create_clock -name clk_tiles -period [get_property [get_clocks clk] period] $tile_clock_pins
  set_propagated_clock [get_clocks clk_tiles]
  set_assigned_transition 0 $tile_clock_pins
  set_clock_uncertainty -setup 30 [get_clocks clk_tiles]
  set_clock_uncertainty -hold 10 [get_clocks clk_tiles]

  set tile_latencies {}
  foreach pin [all_registers -clock clk_tiles -edge_triggered -clock_pins] {
    lappend tile_latencies {*}[latency $pin]
  }
  set insertion [mean $tile_latencies]
  set_clock_latency $insertion [all_clocks]
  set ideal_latency $insertion
}

# startpoint and boundary sets
set tile_starts {}
set spine_starts {}
foreach pin [all_registers -clock_pins] {
  if {[tile_index [get_full_name $pin]] >= 0} {
    lappend tile_starts $pin
  } else {
    lappend spine_starts $pin
  }
}
set srams [get_cells -filter "ref_name =~ fakeram7_*" *]
set sram_clock_pins [get_pins -of_objects $srams -filter "lib_pin_name == clk"]
if {[llength $srams] != $::env(FLAT_SRAM_COUNT) || [llength $sram_clock_pins] != [llength $srams]} {
  error "flat timing: found [llength $srams] SRAMs with [llength $sram_clock_pins] clock pins, expected $::env(FLAT_SRAM_COUNT)"
}
set spine_starts [lsort -unique [concat $spine_starts $sram_clock_pins]]

set tile_inputs {}
set tile_outputs {}
dict for {index tile} $tiles {
  foreach pin [get_pins -of_objects [sta::find_instance $tile]] {
    if {[get_property $pin name] eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend tile_inputs $pin
    } else {
      lappend tile_outputs $pin
    }
  }
}

# all paths
set summary [open $reports/summary.rpt w]
proc record {line} {
  upvar #0 summary summary
  puts $summary $line
  flush $summary
  puts "flat timing: $line"
  flush stdout
}
record "mode $mode, corner $corner"
if {$top_tree} {
  record "clock trees propagated at both levels"
} else {
  record [format "top clock ideal, at the tiles' mean insertion delay of %.1f ps" $insertion]
}
record "SRAM timing from the typical view only: SRAM figures are estimates"

set checks {setup max hold min}
foreach {check delay} $checks {
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    error "flat timing: no $check path found"
  }
  set slack [get_property $worst slack]
  set failing [sta::endpoint_violation_count $delay]
  record [format "%-5s %-13s worst %8.1f ps  failing endpoints %d" $check all $slack $failing]
  if {$slack < 0} {
    lappend failures [format "%s all %.1f ps" $check $slack]
  }
  sta::redirect_file_begin $reports/${check}_all.rpt
  report_checks -path_delay $delay -group_path_count 50 -endpoint_path_count 1 -format end
  report_checks -path_delay $delay -group_path_count 5 -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
}

# Paths across a tile boundary, by where they start and end, each class from a search of its
# own. A search frees the paths of the one before, so each is summed up before the next. A path
# from a tile back into the same tile through spine logic counts as tile to tile.
proc boundary {check delay class starts through ends} {
  upvar #0 failures failures reports reports
  set slacks [dict create]
  set pair_counts [dict create]
  set pair_slacks [dict create]
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -from $starts -through $through \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set in_tile [expr {[tile_index [get_full_name $end]] >= 0}]
    if {$ends eq "tile" ? !$in_tile : $in_tile || [sta::Pin_is_top_level_port $end]} {
      continue
    }
    set slack [get_property $path slack]
    set name [get_full_name $end]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
    set pair "[tile_index [get_full_name [get_property $path startpoint]]] to [tile_index $name]"
    dict incr pair_counts $pair
    if {![dict exists $pair_slacks $pair] || $slack < [dict get $pair_slacks $pair]} {
      dict set pair_slacks $pair $slack
    }
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    record [format "%-5s %-13s no paths" $check $class]
    lappend failures "$check $class has no paths"
    return
  }
  set slack [get_property $worst slack]
  set failing [llength [lmap value [dict values $slacks] {expr {$value < 0 ? 1 : [continue]}}]]
  record [format "%-5s %-13s worst %8.1f ps  failing endpoints %d of %d" \
    $check $class $slack $failing [dict size $slacks]]
  if {$slack < 0} {
    lappend failures [format "%s %s %.1f ps" $check $class $slack]
  }
  sta::redirect_file_append_begin $reports/${check}_boundary.rpt
  puts "$class: worst of [dict size $slacks] endpoints"
  sta::report_path_end $worst
  puts "$class by tile (-1 is the spine): paths, worst slack"
  foreach pair [lsort -dictionary [dict keys $pair_counts]] {
    puts [format "  %-10s %6d %8.1f" $pair [dict get $pair_counts $pair] [dict get $pair_slacks $pair]]
  }
  puts ""
  sta::redirect_file_end
}

foreach {check delay} $checks {
  file delete $reports/${check}_boundary.rpt
  boundary $check $delay tile_to_tile $tile_starts $tile_inputs tile
  boundary $check $delay spine_to_tile $spine_starts $tile_inputs tile
  boundary $check $delay tile_to_spine $tile_starts $tile_outputs spine
}

# clock skew
# The spread of clk latency over every edge-triggered register of the tiles and the spine. The
# midpoint between early and late arrival keeps the derates out of it. The axil_clk registers
# sit behind the divider's gate, whose transfers to clk are timed above, and are reported apart.
# SRAM clock pins are macro pins and are reported apart too.
proc spread {label pins} {
  set latencies {}
  foreach pin $pins {
    set value [latency $pin]
    if {$value ne ""} {
      lappend latencies [list $value [get_full_name $pin]]
    }
  }
  if {![llength $latencies]} {
    error "flat timing: no clocked pins in $label"
  }
  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] early early_pin
  lassign [lindex $latencies end] late late_pin
  set line [format "skew  %-13s %6d pins  latency %6.1f to %6.1f ps, mean %6.1f, spread %6.1f" \
    $label [llength $latencies] $early $late [mean [lmap item $latencies {lindex $item 0}]] [expr {$late - $early}]]
  return [list $line [expr {$late - $early}] $early_pin $late_pin]
}

# every register but the SRAMs must be a rising-edge flop, whose rise arrival is its latency, or
# one of the scan lock-up latches (DLLx1, DLLx2), which are level-sensitive and so not among the
# edge-triggered registers whose spread is measured
foreach cell [all_registers -cells] {
  if {![regexp {^(SDFH|DFFH)x|^fakeram7_|^DLLx} [get_property $cell ref_name]]} {
    error "flat timing: skew: [get_full_name $cell] ([get_property $cell ref_name]) has no known active edge"
  }
}

set divided_pins [all_registers -clock axil_clk -edge_triggered -clock_pins]
set apart [dict create]
foreach pin [concat $divided_pins $sram_clock_pins] {
  dict set apart [get_full_name $pin] 1
}
set core_pins {}
set tile_pins [dict create]
set spine_pins {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[latency $pin] eq ""} {
    lappend unclocked [get_full_name $pin]
  }
  if {[dict exists $apart [get_full_name $pin]]} {
    continue
  }
  lappend core_pins $pin
  set index [tile_index [get_full_name $pin]]
  if {$index >= 0} {
    dict lappend tile_pins $index $pin
  } else {
    lappend spine_pins $pin
  }
}

# OpenSTA passes no edge through a clock gate whose enable is held at 1, as scan_en holds them
# in shift, so the registers behind it are untimed there and the mode fails.
if {[llength $unclocked]} {
  record "[llength $unclocked] registers without a clock arrival, first [lindex $unclocked 0]"
  lappend failures "[llength $unclocked] registers untimed"
}

lassign [spread "clk all" $core_pins] line skew early_pin late_pin
record $line
record [lindex [spread "clk tiles" [concat {*}[dict values $tile_pins]]] 0]
record [lindex [spread "clk spine" $spine_pins] 0]
record [lindex [spread axil_clk $divided_pins] 0]
record [lindex [spread "SRAM clk" $sram_clock_pins] 0]
record "skew  earliest $early_pin, latest $late_pin"
if {$skew > $::env(FLAT_SKEW_LIMIT)} {
  lappend failures [format "clk skew %.1f ps over %s ps" $skew $::env(FLAT_SKEW_LIMIT)]
}

set out [open $reports/skew_tiles.rpt w]
foreach index [lsort -integer [dict keys $tile_pins]] {
  puts $out [lindex [spread "tile $index" [dict get $tile_pins $index]] 0]
}
close $out

if {[llength $failures]} {
  record "FAIL: [join $failures {; }]"
  close $summary
  exit 1
}
record PASS
close $summary
