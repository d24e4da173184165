export PLATFORM = asap7
export DESIGN_NAME = red_top
export DESIGN_NICKNAME = red_top

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/red_top
export TOP_FLOW

# hardened tile, from the tile's own flow
RED_TILE_LEF ?= $(TOP_ROOT)/build/red_tile/views/red_tile.lef
RED_TILE_LIB_SLOW ?= $(TOP_ROOT)/build/red_tile/views/red_tile_slow.lib
export RED_TILE_LIB_SLOW
RED_TILE_LIB_FAST ?= $(TOP_ROOT)/build/red_tile/views/red_tile_fast.lib
RED_TILE_LIB_TYP ?= $(TOP_ROOT)/build/red_tile/views/red_tile_typ.lib
RED_TILE_GDS ?= $(TOP_ROOT)/build/red_tile/results/asap7/red_tile/base/6_final.gds

# memories, typical view only
SRAM_NAMES = fakeram7_64x256 fakeram7_64x21
SRAM_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# sources
export SYNTH_HDL_FRONTEND = slang
RED_TOP_SOURCES ?= $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(TOP_ROOT)/rtl/common/red_pkg.sv \
                       $(TOP_ROOT)/rtl/common/clk_gate.sv \
                       $(RED_TOP_SOURCES)
# scan enable is timed with the functional clock in the flow (constraints, func.sdc)
export RED_SCAN_ENABLE_FREE = 1
export SDC_FILE = $(TOP_ROOT)/constraints/red_top/func.sdc
export TOP_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(RED_TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(RED_TILE_LIB_SLOW)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(TOP_FLOW)/synth.tcl
export TOP_GATE_MIN_FLOPS = 8

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(RED_TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(RED_TILE_LIB_FAST)
# typical, for the timing view that sign-off's typical corner reads
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(RED_TILE_LIB_TYP)

# floorplan
# Four tile columns with their three channels set the width (4 x 76.032 + 3 x 7.776 um), and
# two tile rows with their channel and edge strip on each side plus the 146.88 um spine set the
# height. The column channel is 18 x 0.432 um, so every tile origin stays on the M5 track and
# site grids; the row channel is 29 rows and each edge strip 23.
export DIE_AREA = 0 0 327.456 403.92
export CORE_AREA = 0 0 327.456 403.92
export TOP_EDGE_STRIP = 6.21
export TOP_ROW_CHANNEL = 7.83
export TOP_COLUMN_CHANNEL = 7.776
export SKIP_REPAIR_TIE_FANOUT = 1
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PRE_TAPCELL_TCL = $(TOP_FLOW)/channels.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW)/ties.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/tile_bands.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_enable_hold.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_enable_release.tcl
# the egress output registers in a band below the egress pins after global placement
# (egress_band.tcl; run top-39)
export RED_EGRESS_BAND ?= 1
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# clock tree
# The SRAMs' clock pins come off the clock net while the tree is built and join their port
# buffers' leaf nets after it. The tiles are sinks with their own insertion delay, which the
# tree builder reads from their Liberty views.
export PRE_CTS_TCL = $(TOP_FLOW)/cts_setup.tcl
# No non-default rule on the tree's nets: in run top-5 the rule on the egress FIFO rows' clock nets
# took routing tracks in the strip north of the spine that global routing then lacked, until the
# router dropped the rule itself. (-balance_levels, used before, is obsolete in this OpenROAD.)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
export SCAN_TILE_CHAINS = $(TOP_ROOT)/build/red_tile/results/asap7/red_tile/base/scan_chains.txt
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_repair.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_report.tcl
# The detailed router of run top-6 was at 29 violations after 15 passes (about 2 hours on 10
# threads) and at 25 to 61 through the next 40, at an SRAM's pins and at die-edge pins. It stops
# after 20 passes; what is left is for a scripted repair after routing.
export DETAILED_ROUTE_END_ITERATION = 20
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/drt_rules.tcl
# What the router leaves can be repaired in the same session: the nets in its report lose their
# wires and are routed again, in rounds of at most eight passes (route_repair.tcl). In a trial on
# the routed tile with three nets taken off, a round repeated the router's pin access and its
# first pass over the whole block (147 violations after it, 140 after three passes), so the flow
# runs none by default and only records the count; give RED_ROUTE_REPAIR_ROUNDS=1 on make's
# command line for one.
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_repair.tcl
export RED_ROUTE_REPAIR_ROUNDS = 0
export RED_ROUTE_REPAIR_PASSES = 8
# The repair after global route is left out of this pass: after the tree's repair the top
# still missed setup by 611 ps and hold by 354 ps (run top-5), from the register tree's own
# spread, which that repair cannot mend, and at the tree step it took 25 minutes.
export SKIP_INCREMENTAL_REPAIR = 1

# finishing
export ADDITIONAL_GDS = $(RED_TILE_GDS)

# reports
# The stock timing reports after each step took 11 minutes of the 12 of resizing, and the
# placed design's timing is reported by place_timing.tcl.
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_setup.tcl
