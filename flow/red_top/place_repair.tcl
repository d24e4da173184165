# Setup repair on the placed design, after detailed placement. Hold waits for the built tree,
# where the SRAMs join the register tree: repaired now against ideal clocks, their 50 ps hold
# would take a buffer tree on every one of their inputs.
estimate_parasitics -placement

# egr_ready's port buffer
# The north strip is closed to the global placer (north_strip.tcl), so the resizer's buffer for
# egr_ready stood in the spine, 190 um from the pin, and the port's own driver drove the wire over
# the north tiles: 29.4 fF, 75.5 ps at the port and 195.6 ps of slew at the first buffer at SS in
# run top-35r, whose worst setup paths (-95.3 ps) ran from egr_ready to the egress clock gates'
# enables. A BUFx16f at the pin, in the strip, drives that wire instead.
set block [ord::get_db_block]
set egr_ready_box [[$block findBTerm egr_ready] getBBox]
set egr_ready_loads [get_pins -of_objects [get_nets [[[$block findBTerm egr_ready] getNet] getName]] -filter "direction == input"]
if {[llength $egr_ready_loads] == 0} {
  error "place_repair: egr_ready drives no pin"
}
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $egr_ready_loads \
  -location [list [expr {double([$egr_ready_box xMin] + [$egr_ready_box xMax]) / 2 / $dbu}] \
                  [expr {double([$egr_ready_box yMin]) / $dbu - 3.0}]] \
  -buffer_name egr_ready_port_buffer
# the buffer's name gets a number appended: it is found as the driver of its first load
set egr_ready_buffer [[[[sta::sta_to_db_pin [lindex $egr_ready_loads 0]] getNet] getFirstOutput] getInst]
if {![string match egr_ready_port_buffer* [$egr_ready_buffer getName]]} {
  error "place_repair: egr_ready's loads are driven by [$egr_ready_buffer getName], not the new buffer"
}
detailed_placement
estimate_parasitics -placement
lassign [$egr_ready_buffer getLocation] x y
puts [format "place_repair: egr_ready's port buffer %s at %.3f %.3f um, %d loads behind it" \
  [$egr_ready_buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $egr_ready_loads]]

# Buffer removal starts on the fanout trees that repair_design built for the lane and select
# nets, and made no progress there in 20 minutes, so it is left out.
# The flow clears SETUP_SLACK_MARGIN at this stage, so its value is repeated here.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
detailed_placement
check_placement -verbose
