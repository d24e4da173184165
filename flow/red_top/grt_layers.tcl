# Global-route capacity of the upper layers
# The platform reserves a quarter of every layer from M2 to M7 for the detailed router. After the
# clock tree of run top-6 the overflow, 1,784 after five extra iterations, was horizontal and
# spread thinly over the spine, where the SRAMs block M1 to M4 and the lane and broadcast buses
# cross the die on M4 and M6. M2 keeps its reserve for pin access, and the wider upper layers
# give up most of theirs.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
puts "grt_layers: adjustments M2 0.30, M3 0.25, M4 0.15, M5 0.15, M6 0.10, M7 0.10"

# die pins off the straps' ends, before any signal is routed
source [file join [file dirname [info script]] pin_clear.tcl]
red_pin_clear

# registers on port paths to the mean clock arrival, on placement parasitics, before any signal
# is routed (port_balance.tcl). In run top-10 this ran after the global route inside the router's
# incremental mode, and the hold repair that followed stopped at once with EST-0104 (inconsistent
# parasitics state).
set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
source [file join [file dirname [info script]] port_balance.tcl]
source [file join [file dirname [info script]] gate_balance.tcl]

# The clock gates now sit at the leaves of their region's tree (cts_tree.tcl), where the region
# trim balances them. The per-gate balance of the stock tree runs only when RED_GATE_BALANCE is 1.
if {[info exists ::env(RED_GATE_BALANCE)] && $::env(RED_GATE_BALANCE)} {
  red_gate_balance 20.0 25.0
  detailed_placement
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# The tree step balances the port registers before its hold repair. A second balance here made
# them worse in run top-31 (120 registers beyond 30 ps of the mean before it, 998 after it, and
# 557 with a chain's head moved up the branch when late): a new chain's one stage drives the
# wire from its source's driver to its registers, and its delay is not known until it is placed.
# It runs only when RED_GRT_PORT_BALANCE is 1.
red_port_spread
if {[info exists ::env(RED_GRT_PORT_BALANCE)] && $::env(RED_GRT_PORT_BALANCE)} {
  red_port_balance 20.0 25.0 3 -placement
  detailed_placement
  estimate_parasitics -placement
  red_port_spread
}

# slew repair on placement parasitics
# Run top-10's sign-off found 583 pins over the 0.32 ns slew limit at SS, among them scan-in
# nets that the stitching after placement made long.
set red_margin_slew [expr {[info exists ::env(RED_GRT_SLEW_MARGIN)] ? $::env(RED_GRT_SLEW_MARGIN) : 20}]
repair_design -slew_margin $red_margin_slew -cap_margin 20
detailed_placement
estimate_parasitics -placement
# Hold is left to the tree step's repair and to the scripted repair on the routed database
# (eco.tcl). After the global route (grt_hold.tcl) the repair did not finish its first iteration
# in two hours in run top-11: stack samples of the same repair on run top-10's routed database
# showed the global router updating its routes over the whole die after each new buffer. Here,
# in run top-12, it met its cap of 8% (6,930 buffers, WNS -281.6 to -227.2 ps), legalization
# then moved cells by up to 134 um, and setup fell from -277 to -698 ps. It runs only when
# RED_GRT_HOLD is 1.
if {[info exists ::env(RED_GRT_HOLD)] && $::env(RED_GRT_HOLD)} {
  if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 8} message]} {
    puts "grt_layers: hold repair stopped: $message"
  }
}
detailed_placement
estimate_parasitics -placement
red_port_spread
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
