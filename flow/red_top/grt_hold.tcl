# Hold repair on the global route's parasitics, after the global route (POST_GLOBAL_ROUTE_TCL).
#
# The hold repair after the tree stops at its cap of 15% of the cells, and the global route's
# wires move the clock arrivals again: on run top-6's global route, 9,705 endpoints missed hold
# (the repair's count). A trial of this repair on that database (margin 0, at most 8% more cells)
# added 4,057 buffers and left 282 endpoints, the worst of them (-96.7 ps) on clk to axil_clk
# paths where the flow's two-corner session gives the divided clock the slow corner's latency
# up to its divider; setup stayed at -218.4 ps. The hold buffers then came to about 8% of the
# cell area, under the top's 10%.
#
# The repair runs outside the global router's incremental mode, as the stock flow's own repair
# after the global route does and as the trial above did: the new buffers' nets are estimated
# from placement during the repair and routed once it is done, in the incremental mode that opens
# only around the detailed placement. (Run top-9 ran the repair inside the incremental mode, in
# which the router updates the routes of changed nets at every parasitics update.)
#
# After the repair, any net that still has no route (a net made outside the incremental mode
# whose cells the detailed placement did not move) is reconnected inside it, so that the router
# takes it up.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -global_routing
if {[catch {repair_timing -hold -hold_margin 0 -max_buffer_percent 8} message]} {
  puts "grt_hold: hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0 || [llength $iterms] + [llength [$net getBTerms]] < 2} { continue }
  if {[llength [$net getGuides]] > 0} { continue }
  set iterm [lindex $iterms 0]
  $iterm disconnect
  $iterm connect $net
  incr unrouted
}
puts "grt_hold: $unrouted nets without a route reconnected for the router"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing
source [file join [file dirname [info script]] port_balance.tcl]
catch {red_port_spread}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
