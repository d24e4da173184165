# hold misses by kind of path, for the run records

proc red_hold_clock {pin} {
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
    return ""
  }
  set clock_pin [sta::find_pin "[get_full_name $cell]/CLK"]
  if {$clock_pin eq "" || $clock_pin eq "NULL"} {
    return ""
  }
  set times [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
  if {![dict exists $times clk]} {
    return ""
  }
  set corners [dict get $times clk]
  set corner [expr {[dict exists $corners fast] ? "fast" : [lindex [dict keys $corners] 0]}]
  return [expr {[dict get $corners $corner] * 1e12}]
}

proc red_hold_kind {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[string first / $start_name] < 0} {
    return [expr {$start_name eq "scan_en" ? "scan enable to register" : "input port to register"}]
  }
  if {[string first / $end_name] < 0} {
    return "register to output port"
  }
  set start_master [get_property [get_cells -of_objects $start] ref_name]
  set end_master [get_property [get_cells -of_objects $end] ref_name]
  if {[string match fakeram* $end_master]} {
    return "register to SRAM input"
  }
  if {$end_master eq "red_tile"} {
    return "register to tile input"
  }
  if {[string match fakeram* $start_master] || $start_master eq "red_tile"} {
    return "SRAM or tile to register"
  }
  set launch [red_hold_clock $start]
  set capture [red_hold_clock $end]
  if {$launch eq "" || $capture eq ""} {
    return "other (divided clock, latch)"
  }
  set late [expr {$capture - $launch}]
  if {$late >= 30.0} {
    return "register to register, capture 30 ps or more late"
  }
  if {$late >= 0.0} {
    return "register to register, capture 0 to 30 ps late"
  }
  return "register to register, capture early"
}

# one line a kind: endpoints, worst and mean slack in ps, over every corner
proc red_hold_kinds {label} {
  sta::worst_slack_cmd min
  set kinds [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    dict lappend kinds [red_hold_kind $path] [get_property $path slack]
  }
  set total 0
  dict for {kind slacks} $kinds {
    set slacks [lsort -real $slacks]
    set count [llength $slacks]
    incr total $count
    puts [format "hold_kinds: %s | %-50s | %6d | %8.1f | %8.1f" $label $kind $count [lindex $slacks 0] \
      [expr {[tcl::mathop::+ {*}$slacks] / $count}]]
  }
  puts [format "hold_kinds: %s | %-50s | %6d" $label total $total]
}
