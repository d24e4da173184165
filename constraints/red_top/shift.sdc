source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]

# axil_clk
# scan_en holds the divider's clock gate open, so the AXI4-Lite registers take every clk edge
# and share its domain. The gate is found as in the functional constraints.
set divider_gate {}
foreach cell [get_fanin -to [get_ports s_axil_aclk] -flat -only_cells] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend divider_gate $cell
  }
}
if {[llength $divider_gate] != 1} {
  error "shift.sdc: expected one clock gate ahead of s_axil_aclk, found [llength $divider_gate]"
}
set divider_output [get_pins -of_objects $divider_gate -filter "direction == output"]
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 1 $divider_output

# s_axil_aclk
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

# scan enable is held high for the whole shift, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core_outside [at_mean_arrival clk]
# counted from the s_axil_aclk pin, as in the functional constraints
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
    error "shift.sdc: expected one driver of s_axil_aclk, found [llength $aclk_driver]"
  }
  lappend axil_clock_port -reference_pin $aclk_driver
  # several corners loaded, as in the functional constraints
  if {[llength [info commands sta::multi_scene]] && [sta::multi_scene]} {
    set axil_outside $axil_clock_port
  }
}

# core ports
set core_inputs [get_ports {ing_valid[*] ing_data[*] ing_side[*] egr_ready rst_n scan_en scan_in[*]}]
set core_outputs [get_ports {ing_credit[*] egr_valid egr_data[*] egr_side[*] scan_out[*]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AXI4-Lite ports. The forwarded clock's own port is no data and carries a budget only so
# that every output port has one.
set axil_inputs [get_ports {s_axil_aresetn s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
                            s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
                             s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$axil_outside -max 4000 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 4000 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs
set_output_delay {*}$axil_clock_port -max 4000 [get_ports s_axil_aclk]
set_output_delay {*}$axil_clock_port -min 0 [get_ports s_axil_aclk]
