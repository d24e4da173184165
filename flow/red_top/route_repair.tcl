# Repair of the detailed router's last violations (POST_DETAIL_ROUTE_TCL).
#
# The router stops after DETAILED_ROUTE_END_ITERATION passes. In run top-6 it had 25 to 61
# violations left from its 15th pass on, between the same few nets, which a further pass moves
# but does not clear. Here every signal net named in the router's report loses its wires, and the
# router runs again on the routed database, which keeps every other net's wires: the nets in
# question are routed anew around them. Up to RED_ROUTE_REPAIR_ROUNDS rounds run, each with at
# most RED_ROUTE_REPAIR_PASSES passes, and each round's report is kept. A violation with no signal
# net in it (a net against a fixed shape alone) is counted and left to the sign-off's report.

proc red_route_violations {report} {
  if {![file exists $report]} {
    error "route_repair: no router report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set count 0
  set nets [dict create]
  set orphans 0
  foreach line [split $text "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
      continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} { continue }
    set found 0
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string map {\\ ""} [string range $source 4 end]]
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        error "route_repair: net $name from $report is not in the design"
      }
      if {[$net isSpecial]} { continue }
      dict set nets $name 1
      set found 1
    }
    if {!$found} { incr orphans }
  }
  return [list $count [dict keys $nets] $orphans]
}

proc red_route_repair {report} {
  set rounds [expr {[info exists ::env(RED_ROUTE_REPAIR_ROUNDS)] ? $::env(RED_ROUTE_REPAIR_ROUNDS) : 2}]
  set passes [expr {[info exists ::env(RED_ROUTE_REPAIR_PASSES)] ? $::env(RED_ROUTE_REPAIR_PASSES) : 8}]
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [red_route_violations $report] count names orphans
    file copy -force $report [file rootname $report]_before_repair_$round.rpt
    puts "route_repair: round $round: $count violations, [llength $names] signal nets, $orphans without one"
    if {$count == 0 || [llength $names] == 0} { break }
    foreach name $names {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        set ::red_route_repair_destroyed 1
      }
    }
    # the flow's own arguments, with fewer passes
    set arguments $::all_args
    set at [lsearch -exact $arguments -output_drc]
    if {$at >= 0} { lset arguments [expr {$at + 1}] $report }
    set at [lsearch -exact $arguments -droute_end_iter]
    if {$at >= 0} {
      lset arguments [expr {$at + 1}] $passes
    } else {
      lappend arguments -droute_end_iter $passes
    }
    detailed_route {*}$arguments
  }
  lassign [red_route_violations $report] count names orphans
  puts "route_repair: $count violations left ([llength $names] signal nets)"
}

# A repair that fails leaves the routed database as it is; if it had taken wires away, the router
# runs once more with the flow's own arguments, so that every net is routed.
set ::red_route_repair_destroyed 0
set red_route_report [expr {[info exists ::env(RED_ROUTE_REPAIR_REPORT)] ? \
  $::env(RED_ROUTE_REPAIR_REPORT) : "$::env(REPORTS_DIR)/5_route_drc.rpt"}]
if {[catch {red_route_repair $red_route_report} message]} {
  puts "route_repair: stopped: $message"
  if {$::red_route_repair_destroyed} {
    detailed_route {*}$::all_args
  }
}
