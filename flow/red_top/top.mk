RED_TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RED_TOP_WORK ?= $(RED_TOP_ROOT)/build/red_top
RED_TOP_RESULTS := $(RED_TOP_WORK)/results/asap7/red_top/base
# 14 threads, as in runs top-42d and top-43; a run repeats only at the same thread count
RED_TOP_CORES ?= 14

# The platform sets DONT_USE_CELLS itself, so the list is given on the command line, with
# DFFHQx4 added: it is Yosys's choice of flop and has no scan twin.
RED_TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

RED_TOP_FLOW = mkdir -p $(RED_TOP_WORK) && cd $(RED_TOP_WORK) && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(RED_TOP_ROOT)/flow/red_top/config.mk \
    WORK_HOME=$(RED_TOP_WORK) \
    NUM_CORES=$(RED_TOP_CORES) \
    DONT_USE_CELLS='$(RED_TOP_DONT_USE)'

.PHONY: red_top-synth red_top-floorplan red_top-place red_top-cts red_top-route red_top-final red_top-place-timing red_top-congestion red_top-images red_top-clean

# the synthesized netlist keeps the spine's reset register apart from the 16 tiles' (reset_check.py)
RED_TOP_CHECK_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*)

red_top-synth:
	$(RED_TOP_FLOW) synth
	python3 $(RED_TOP_ROOT)/flow/red_top/reset_check.py $(RED_TOP_RESULTS)/1_2_yosys.v $(RED_TOP_CHECK_LIBS)

# the same check on a netlist whose tile 0 reset is moved onto the spine register, which must fail
.PHONY: red_top-reset-selftest
red_top-reset-selftest:
	python3 $(RED_TOP_ROOT)/flow/red_top/reset_check.py --selftest $(RED_TOP_RESULTS)/1_2_yosys.v $(RED_TOP_CHECK_LIBS)

red_top-floorplan:
	$(RED_TOP_FLOW) floorplan

red_top-place:
	$(RED_TOP_FLOW) place

red_top-cts:
	$(RED_TOP_FLOW) cts

# With the ECO stage's first round on the global route (RED_TOP_ECO_START=global, below) the
# flow's route step routes globally only: its detailed route step writes the global route as its
# result (the flow's SKIP_DETAILED_ROUTE), after its rule step (drt_rules.tcl), and the fill step
# places the fillers, which the ECO removes.
red_top-route:
	$(RED_TOP_FLOW) route SKIP_DETAILED_ROUTE=$(if $(filter global,$(RED_TOP_ECO_START)),1,0)

red_top-final:
	$(RED_TOP_FLOW) finish

red_top-place-timing:
	$(RED_TOP_FLOW) run RUN_SCRIPT=$(RED_TOP_ROOT)/flow/red_top/place_timing.tcl RUN_LOG_NAME_STEM=place_timing

red_top-congestion:
	$(RED_TOP_FLOW) run RUN_SCRIPT=$(RED_TOP_ROOT)/flow/red_top/congestion.tcl RUN_LOG_NAME_STEM=congestion
	TOP_IMAGE_ODB=$(RED_TOP_RESULTS)/3_place.odb TOP_IMAGE_BOXES=$(RED_TOP_WORK)/congestion.boxes \
	  openroad -no_init -no_splash -exit $(RED_TOP_ROOT)/flow/red_top/images.tcl
	$(PYTHON_EXE) $(RED_TOP_ROOT)/flow/red_top/images.py $(RED_TOP_WORK)/congestion.boxes $(RED_TOP_WORK)/congestion.png \
	  $(RED_TOP_WORK)/reports/asap7/red_top/base/congestion_place.rpt

red_top-images:
	for stage in 2_floorplan 3_place; do \
	  TOP_IMAGE_ODB=$(RED_TOP_RESULTS)/$$stage.odb TOP_IMAGE_BOXES=$(RED_TOP_WORK)/$$stage.boxes \
	    openroad -no_init -no_splash -exit $(RED_TOP_ROOT)/flow/red_top/images.tcl && \
	  $(PYTHON_EXE) $(RED_TOP_ROOT)/flow/red_top/images.py $(RED_TOP_WORK)/$$stage.boxes $(RED_TOP_WORK)/$$stage.png || exit 1; \
	done

red_top-clean:
	rm -rf $(RED_TOP_WORK)

# timing views of the routed top, one corner a session, and its abstract
RED_TOP_VIEWS := $(RED_TOP_WORK)/views

.PHONY: red_top-views
red_top-views:
	mkdir -p $(RED_TOP_VIEWS)
	for corner in slow fast typ; do \
	  $(RED_TOP_FLOW) run RUN_SCRIPT=$(RED_TOP_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEW_SDC=$(RED_TOP_ROOT)/constraints/red_top/func.sdc VIEW_STAGE=6_final \
	    VIEW_CORNER=$$corner VIEW_DIR=$(RED_TOP_VIEWS) || exit 1; \
	done

# supply feed points for sign-off's drop analysis, from the grid as the floorplan builds it
.PHONY: red_top-sources
red_top-sources: $(RED_TOP_RESULTS)/2_floorplan.odb
	SOURCES_ODB=$(RED_TOP_RESULTS)/2_floorplan.odb SOURCES_FILE=$(RED_TOP_ROOT)/signoff/red_top.sources.toml \
	  openroad -no_init -no_splash -exit $(RED_TOP_ROOT)/flow/red_top/power_sources.tcl

# a picture of the routed top's GDS, for runs/
.PHONY: red_top-layout-image
red_top-layout-image: $(RED_TOP_RESULTS)/6_final.gds
	$(PYTHON_EXE) $(RED_TOP_ROOT)/flow/layout_image.py $< $(RED_TOP_WORK)/red_top_routed.png 1200

# timing ECO (eco.tcl), between the route and the finishing stage
# The flow's database is kept as the ECO's start (5_route_pre_eco.odb). Round 1: eco.tcl repairs
# and writes 5_4_eco_grt.odb, and eco_route.tcl routes every signal wire again in a session of its
# own. RED_TOP_ECO_START says what round 1 starts from:
# - global (unless set): the flow's global route, timed on the global route's parasitics, so that
#   the round's route is the top's only detailed route. A whole route of the top takes 1.4 to
#   3 hours at 14 threads (runs top-42d, top-43), and the stage that repaired the flow's detailed
#   route and then routed again (run top-40g, two rounds) made the layout alone longer than a
#   session, so that make signoff could not end in one.
# - route: the flow's detailed route, extracted, as in run top-40g.
# Round 2 (RED_ECO_ROUND=2) reads that route (5_route_eco1.odb) with the clock lengths of the
# first detailed route (clock_lengths.tcl: the flow's route, or round 1's on a global start),
# repairs, and gives new guides only to the nets that it changed; a round 3 does the same on
# round 2's route (5_route_eco2.odb), with every clock net timed on its wires. The last round's
# route is the 5_route.odb that the finishing stage reads; eco_vt.tcl first lists swaps of the
# cells of paths still under 5 ps of setup to faster flavours, and eco_vt_apply.tcl makes them on
# the route in a session without extraction, keeping every wire.
# With RED_TOP_ECO_RETRY=1 (0 unless set) eco_route_retry.tcl routes the nets of the route's last
# violations again before that; on run top-40m it routed the whole die again from its first
# optimization pass and left 106 violations where the round's route had left one, so it is off.
# RED_TOP_ECO_ROUNDS sets the number of rounds (1 unless set, so that make signoff ends within a
# session; run top-40g, the released build, ran 2 from a detailed route, and run top-40k's third
# round ended its route with 37 violations beside port 2's data SRAM). A route newer than the
# ECO's stamp starts the ECO again.
RED_TOP_ECO_START ?= global
RED_TOP_ECO_STAMP := $(RED_TOP_RESULTS)/5_4_eco.done
RED_TOP_ECO_ROUNDS ?= 1
RED_TOP_ECO_RETRY ?= 0
RED_TOP_LOGS := $(RED_TOP_WORK)/logs/asap7/red_top/base
# A first round whose whole global route ends with overflow (GRT-0116) cannot be routed: the stage
# then keeps the flow's own route, with the global route's overflow written to
# 5_4_eco_dropped.txt, and goes on to the threshold-voltage swaps, so that the finishing stage and
# sign-off run and report the misses that the ECO did not repair. On a global start that is the
# flow's global route, which eco_route.tcl then routes in detail; on a detailed start it is the
# flow's detailed route. Any other failure of a round stops the stage. A round's detailed route
# ends after DETAILED_ROUTE_END_ITERATION passes (config.mk) whether or not it is clean, and the
# stage goes on with it; its violations are listed in 5_route_eco<round>_drc.rpt.
RED_TOP_ECO_DROPPED := $(RED_TOP_RESULTS)/5_4_eco_dropped.txt
RED_TOP_ECO_RUN = $(RED_TOP_FLOW) run RED_ECO_START=$(RED_TOP_ECO_START)
RED_TOP_CLOCK_LENGTHS = CLOCK_LENGTHS_FILE=$(RED_TOP_RESULTS)/5_route_pre_eco_clock.txt \
  openroad -no_init -no_splash -exit $(RED_TOP_ROOT)/flow/red_top/clock_lengths.tcl

.PHONY: red_top-eco
red_top-eco:
	case "$(RED_TOP_ECO_START)" in global|route) ;; *) echo "red_top-eco: RED_TOP_ECO_START is $(RED_TOP_ECO_START), not global or route"; exit 1;; esac
	if [ ! -f $(RED_TOP_ECO_STAMP) ] || [ $(RED_TOP_RESULTS)/5_route.odb -nt $(RED_TOP_ECO_STAMP) ]; then \
	  rm -f $(RED_TOP_ECO_DROPPED) && \
	  cp $(RED_TOP_RESULTS)/5_route.odb $(RED_TOP_RESULTS)/5_route_pre_eco.odb && \
	  if [ "$(RED_TOP_ECO_START)" = route ]; then \
	    CLOCK_LENGTHS_ODB=$(RED_TOP_RESULTS)/5_route_pre_eco.odb $(RED_TOP_CLOCK_LENGTHS); \
	  fi && \
	  if $(RED_TOP_ECO_RUN) RUN_SCRIPT=$(RED_TOP_ROOT)/flow/red_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco; then \
	    $(RED_TOP_ECO_RUN) RUN_SCRIPT=$(RED_TOP_ROOT)/flow/red_top/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route; \
	  elif grep -q "GRT-0116" $(RED_TOP_LOGS)/5_4_eco.log; then \
	    { echo "ECO round 1 dropped: its whole global route ended with overflow (GRT-0116); the flow's own $(RED_TOP_ECO_START) route is kept"; \
	      grep -E "GRT-0116|Final number of overflow|Final congestion|Total wirelength" $(RED_TOP_LOGS)/5_4_eco.log | tail -n 8; } > $(RED_TOP_ECO_DROPPED) && \
	    cat $(RED_TOP_ECO_DROPPED) && \
	    if [ "$(RED_TOP_ECO_START)" = global ]; then \
	      cp $(RED_TOP_RESULTS)/5_route_pre_eco.odb $(RED_TOP_RESULTS)/5_4_eco_grt.odb && \
	      $(RED_TOP_ECO_RUN) RUN_SCRIPT=$(RED_TOP_ROOT)/flow/red_top/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route; \
	    else \
	      cmp -s $(RED_TOP_RESULTS)/5_route.odb $(RED_TOP_RESULTS)/5_route_pre_eco.odb; \
	    fi; \
	  else \
	    false; \
	  fi && \
	  if [ "$(RED_TOP_ECO_START)" = global ]; then \
	    CLOCK_LENGTHS_ODB=$(RED_TOP_RESULTS)/5_route.odb $(RED_TOP_CLOCK_LENGTHS); \
	  fi && \
	  for round in $$(seq 2 $(RED_TOP_ECO_ROUNDS)); do \
	    cp $(RED_TOP_RESULTS)/5_route.odb $(RED_TOP_RESULTS)/5_route_eco$$((round - 1)).odb && \
	    $(RED_TOP_ECO_RUN) RUN_SCRIPT=$(RED_TOP_ROOT)/flow/red_top/eco.tcl RUN_LOG_NAME_STEM=5_6_eco$$round RED_ECO_ROUND=$$round && \
	    $(RED_TOP_ECO_RUN) RUN_SCRIPT=$(RED_TOP_ROOT)/flow/red_top/eco_route.tcl RUN_LOG_NAME_STEM=5_7_eco$${round}_route RED_ECO_ROUND=$$round || exit 1; \
	  done && \
	  if [ "$(RED_TOP_ECO_RETRY)" = 1 ]; then \
	    $(RED_TOP_FLOW) run RUN_SCRIPT=$(RED_TOP_ROOT)/flow/red_top/eco_route_retry.tcl RUN_LOG_NAME_STEM=5_8_eco_route_retry RED_ECO_ROUND=$(RED_TOP_ECO_ROUNDS) || exit 1; \
	  fi && \
	  $(RED_TOP_FLOW) run RUN_SCRIPT=$(RED_TOP_ROOT)/flow/red_top/eco_vt.tcl RUN_LOG_NAME_STEM=5_9_eco_vt && \
	  $(RED_TOP_FLOW) run RUN_SCRIPT=$(RED_TOP_ROOT)/flow/red_top/eco_vt_apply.tcl RUN_LOG_NAME_STEM=5_9_eco_vt_apply && \
	  touch $(RED_TOP_ECO_STAMP); \
	fi

# worst AXI4-Lite port slack of a stage, counted from the s_axil_aclk pin, at SS and at FF
AXIL_STAGE ?= 6_final
AXIL_SDC ?= $(RED_TOP_ROOT)/constraints/red_top/func.sdc

.PHONY: red_top-axil-slack
red_top-axil-slack:
	for corner in slow fast; do \
	  $(RED_TOP_FLOW) run RUN_SCRIPT=$(RED_TOP_ROOT)/flow/red_top/axil_slack.tcl RUN_LOG_NAME_STEM=axil_slack_$(AXIL_STAGE)_$$corner \
	    CORNERS=$$corner AXIL_STAGE=$(AXIL_STAGE) AXIL_SDC=$(AXIL_SDC) || exit 1; \
	done
	grep -h "^axil_slack:" $(RED_TOP_WORK)/logs/asap7/red_top/base/axil_slack_$(AXIL_STAGE)_*.log
