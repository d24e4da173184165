# After the global route (POST_GLOBAL_ROUTE_TCL): the worst slacks and the port registers'
# spread on the global route's parasitics, for the run record. The repairs ran before the global
# route (grt_layers.tcl); grt_hold.tcl, the hold repair on the global route's parasitics, is kept
# for a run that names it, since in run top-11 it did not finish its first iteration in two hours.
# The SDC is read after the estimate, since its port delays count from the register clock pin
# nearest the mean arrival at the time it is read (eco.tcl).
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(TOP_SDC)
source [file join [file dirname [info script]] port_balance.tcl]
catch {red_port_spread}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
