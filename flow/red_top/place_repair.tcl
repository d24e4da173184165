# Setup repair on the placed design. Hold waits for the built tree, where the SRAMs are clocked
# ahead of their flops: repaired now against ideal clocks, their 50 ps hold would take a
# buffer tree on every one of their inputs.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -placement

# Buffer removal starts on the fanout trees that repair_design built for the lane and select
# nets, and made no progress there in 20 minutes, so it is left out.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -skip_buffer_removal -verbose
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
