# Worst AXI4-Lite port slack of one stage at one corner, counted from the s_axil_aclk pin as the
# functional constraints count it: hold on paths from the inputs, setup on paths to the outputs.
# One corner a session, since with several loaded the forwarded clock mixes their latencies.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(AXIL_STAGE).odb

set ::clock_tree_built 1
source $::env(AXIL_SDC)

set spef $::env(RESULTS_DIR)/$::env(AXIL_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($::env(AXIL_STAGE).spef)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

set inputs [get_ports {s_axil_aresetn s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
                       s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
                        s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]

proc worst {kind args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "axil_slack: no $kind path found"
  }
  set path [lindex $paths 0]
  return [list [expr {[get_property $path slack]}] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]]]
}

set corner $::env(CORNERS)
lassign [worst "input hold" -from $inputs -path_delay min] hold hold_end hold_start
lassign [worst "output setup" -to $outputs -path_delay max] setup setup_end setup_start
puts [format "axil_slack: %s %s, %s, SDC %s" $::env(AXIL_STAGE) $corner $parasitics [file tail $::env(AXIL_SDC)]]
puts [format "axil_slack: %s input hold %.1f ps, %s to %s" $corner $hold $hold_start $hold_end]
puts [format "axil_slack: %s output setup %.1f ps, %s to %s" $corner $setup $setup_start $setup_end]
report_checks -from $inputs -path_delay min -format full_clock_expanded
report_checks -to $outputs -path_delay max -format full_clock_expanded
