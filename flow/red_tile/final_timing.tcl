# setup and hold of the routed tile at both corners, from the flow's extracted parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
source $::env(TILE_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -corner fast
