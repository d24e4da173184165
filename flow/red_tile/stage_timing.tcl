source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TILE_TIMING_STAGE).odb
if {[string match 4_* $::env(TILE_TIMING_STAGE)]} {
  set ::clock_tree_built 1
}
source $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
if {[info exists ::clock_tree_built]} {
  report_clock_skew
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -corner slow
report_checks -path_delay max -group_path_count 2 -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -corner fast

# logic levels of the worst paths from ports and between registers, without buffers,
# inverters and the launching flop (each search frees the paths of the one before)
proc report_levels {path_ends} {
  foreach path_end $path_ends {
    set pins [[$path_end path] pins]
    set levels 0
    foreach pin $pins {
      if {[$pin is_driver] && ![$pin is_top_level_port]
          && ![regexp {^(BUF|INV|HB|SDF|DFF)} [get_name [[$pin instance] cell]]]} {
        incr levels
      }
    }
    puts [format "%7.1f %3d %s -> %s" [sta::time_sta_ui [$path_end slack]] $levels \
      [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
  }
}

puts "slack levels startpoint -> endpoint"
report_levels [find_timing_paths -path_delay max -corner slow -from [all_inputs -no_clocks] \
                 -group_path_count 10 -endpoint_path_count 1]
report_levels [find_timing_paths -path_delay max -corner slow -from [all_registers -clock_pins] \
                 -to [all_registers -data_pins] -group_path_count 20 -endpoint_path_count 1]
