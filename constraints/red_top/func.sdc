source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 1000 [get_ports clk]

# axil_clk
# Generated on the output of the divider's clock gate, which passes every second clk pulse: high
# for a quarter of its period, rising with clk. The gate is found as the one clock gate in the
# fan-in of s_axil_aclk, so the clock needs no hierarchical name.
set divider_gate {}
foreach cell [get_fanin -to [get_ports s_axil_aclk] -flat -only_cells] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend divider_gate $cell
  }
}
if {[llength $divider_gate] != 1} {
  error "func.sdc: expected one clock gate ahead of s_axil_aclk, found [llength $divider_gate]"
}
set divider_output [get_pins -of_objects $divider_gate -filter "direction == output"]
create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} $divider_output

# s_axil_aclk
# Forwarded to the AXI4-Lite master, whose port timing counts from this pin.
create_generated_clock -name s_axil_aclk -source $divider_output -divide_by 1 [get_ports s_axil_aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry 10%.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x21}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core_outside [at_mean_arrival clk]
# The AXI4-Lite master is clocked by s_axil_aclk as it leaves the block, so the AXI4-Lite port
# budgets count from that pin: against the generated clock on the port, whose propagated latency
# is the arrival at the pin (doc/plan.rst, Port budgets). OpenSTA refuses a delay on the clock's
# own port against that clock, so once the tree is built that port's budget counts against
# axil_clk from the port's driver (before it, the clocks are ideal and the two edges are one).
set axil_outside [list -clock s_axil_aclk]
set axil_clock_port [list -clock axil_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set aclk_driver {}
  foreach pin [get_fanin -to [get_ports s_axil_aclk] -flat -pin_levels 1] {
    if {[get_full_name $pin] ne "s_axil_aclk" && [get_property $pin direction] eq "output"} {
      lappend aclk_driver $pin
    }
  }
  if {[llength $aclk_driver] != 1} {
    error "func.sdc: expected one driver of s_axil_aclk, found [llength $aclk_driver]"
  }
  lappend axil_clock_port -reference_pin $aclk_driver
  # With several corners loaded, as in the flow's sessions, axil_clk takes the slow latency up to
  # its divider at the fast corner too, while s_axil_aclk's own latency follows the corner: the
  # tree step read AXI4-Lite input hold 290 ps short at FF. There the ports count from the pin's
  # driver against axil_clk, whose arrival carries the same divider latency as the registers.
  if {[llength [info commands sta::multi_scene]] && [sta::multi_scene]} {
    set axil_outside $axil_clock_port
  }
}

# ingress
set ingress_inputs [get_ports {ing_valid[*] ing_data[*] ing_side[*]}]
set_input_delay {*}$core_outside -max 550 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 550 [get_ports {ing_credit[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {ing_credit[*]}]

# egress
set_input_delay {*}$core_outside -max 450 [get_ports egr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports egr_ready]
set egress_outputs [get_ports {egr_valid egr_data[*] egr_side[*]}]
set_output_delay {*}$core_outside -max 450 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# reset
set_input_delay {*}$core_outside -max 500 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# scan
# The scan ports carry no data in functional operation, and the chains are timed against their
# own budget in the shift mode. The delays here are zero and serve the hold checks, which are
# the shift mode's own, since hold does not depend on the period: the flow repairs with these
# constraints alone.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside 0 $scan_inputs
set_output_delay {*}$core_outside 0 [get_ports {scan_out[*]}]

# Scan enable is held low in functional operation, which the testbench asserts in every run. The
# flow leaves it free (RED_SCAN_ENABLE_FREE), so that its buffer tree is built and the shift
# paths get hold repair.
if {![info exists ::env(RED_SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The enable changes only between shifts, so its setup is left to the shift mode's period.
  set_false_path -setup -from [get_ports scan_en]
}

# Each chain enters its tile first, straight from its scan_in port, and no functional register
# reads that port, so its setup to the tile's scan input is left to the shift mode's period.
set_false_path -setup -from [get_ports {scan_in[*]}]

# A chain's last spine flop drives scan_out, which is read only while shifting, so its setup is
# left to the shift mode's period.
set_false_path -setup -to [get_ports {scan_out[*]}]

# AXI4-Lite
set axil_inputs [get_ports {s_axil_aresetn s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
                            s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
                             s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$axil_outside -max 800 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 800 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# The forwarded clock is no data and no path ends at its port. It carries the interface's output
# budget only so that every output port has one.
set_output_delay {*}$axil_clock_port -max 800 [get_ports s_axil_aclk]
set_output_delay {*}$axil_clock_port -min 0 [get_ports s_axil_aclk]
