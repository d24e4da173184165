# Detailed route of the timing ECO (make red_top-eco, after eco.tcl), in a session of its own.
# It reads the ECO's database, whose nets have new guides from a whole global route (eco.tcl), or,
# where the first round was dropped on a global start (top.mk), the flow's own global route with
# its fillers, and writes 5_route.odb, which the finishing stage reads.
# In a later round N (RED_ECO_ROUND 2 and on) it reads 5_6_ecoN_grt.odb, where only the nets that
# the round changed have new guides, and every other net keeps the guides along which the previous
# round's route had drawn it. Its wires are stripped here too:
# with them kept, the router's incremental mode (whose first three passes route only the nets
# without wires) counted 1,113,196 violations at 20% of its first pass on run top-40g.
source $::env(SCRIPTS_DIR)/load.tcl
set round [expr {[info exists ::env(RED_ECO_ROUND)] ? $::env(RED_ECO_ROUND) : 1}]
if {![string is integer -strict $round] || $round < 1} {
  error "eco: RED_ECO_ROUND is $round, not a round number"
}
load_design [expr {$round == 1 ? "5_4_eco_grt.odb" : "5_6_eco${round}_grt.odb"}] 5_route.sdc
set block [ord::get_db_block]
# fillers go in after the route (eco_write_route)
remove_fillers

# Every signal net is drawn again from its guides, as on a fresh global route: eco.tcl strips the
# wires ahead of its global route, and any wire left goes here. With the untouched nets' wires
# kept, the first pass on run top-35's ECO counted 866,377 violations at 20% (5,620 at that point
# of the first route) and grew to 30.6 GB; the closing guide (asap7 ECOs) reports a whole re-route
# from the kept guides as clean, with slack within 7 ps.
# Clock nets keep what wires eco.tcl left them with RED_ECO_KEEP_CLOCK_WIRES at 1 (a trial).
set keep_clock [expr {[info exists ::env(RED_ECO_KEEP_CLOCK_WIRES)] && $::env(RED_ECO_KEEP_CLOCK_WIRES)}]
set stripped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  if {$keep_clock && [$net getSigType] eq "CLOCK"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "eco: $stripped nets lose their wires ahead of the detailed route"
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
}
puts "eco: $unrouted signal nets without wires go to the detailed router"

# Every signal net with two or more pins needs a guide, or the router leaves it unrouted and
# reports no violation. In run top-39's ECO stage the 2,189 nets that the repairs created had
# none (its incremental global route started after the repairs), and sign-off's parasitics check
# found them open.
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "eco: [llength $unguided] signal nets have no route guide, among them [lrange $unguided 0 4]"
}

# routing
set drc_report $::env(REPORTS_DIR)/5_route_eco${round}_drc.rpt
file delete $drc_report
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} { lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} { lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
# The procedures (eco_route_procs.tcl): new wires for the nets of pins without access
# (eco_reroute_pins, eco_strip_nets), the violations of the report (eco_drc_nets), and the written
# route (eco_write_route).
source [file join $::env(TOP_FLOW) eco_route_procs.tcl]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {log_cmd detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [lmap {whole pin} [regexp -all -inline -- {Pin (\S+) does not have access point} $output] {set pin}]
  if {$attempt >= 3 || [llength $pins] == 0} {
    error "eco: detailed route failed (attempt $attempt): $message"
  }
  puts "eco: detailed route stopped on [llength $pins] pins without access: [lsort -unique $pins]"
  puts "eco: [eco_reroute_pins [lsort -unique $pins]] nets lose their wires, attempt [expr {$attempt + 1}]"
}

set retries [expr {[info exists ::env(RED_ECO_ROUTE_RETRIES)] ? $::env(RED_ECO_ROUTE_RETRIES) : 0}]
for {set retry 0} {1} {incr retry} {
  lassign [eco_drc_nets $drc_report] violations nets
  puts "eco: the route leaves $violations violations, [dict size $nets] signal nets among their sources"
  if {$violations == 0 || $retry >= $retries || [dict size $nets] == 0} {
    break
  }
  if {$retry == 0} {
    # the route as the passes left it, in case the retry does not end
    orfs_write_db $::env(RESULTS_DIR)/5_route_eco${round}_passes.odb
  }
  puts "eco: nets routed again: [dict keys $nets]"
  eco_strip_nets [dict values $nets]
  log_cmd detailed_route {*}$route_args
}
if {$violations > 0} {
  puts "eco: WARNING: $violations route violations left, listed in $drc_report"
}
eco_write_route
