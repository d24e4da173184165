RED_TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RED_TILE_WORK := $(RED_TILE_ROOT)/build/red_tile
RED_TILE_RESULTS := $(RED_TILE_WORK)/results/asap7/red_tile/base
RED_TILE_REPORTS := $(RED_TILE_WORK)/reports/asap7/red_tile/base
# 14 threads, as in run tile-7; a run repeats only at the same thread count
RED_TILE_CORES ?= 14
RED_TILE_PYTHON ?= $(or $(PYTHON_EXE),python3)

# the platform overwrites DONT_USE_CELLS, so the list goes on the command line, with DFFHQx4
# added because Yosys prefers it and it has no scan twin
RED_TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

RED_TILE_FLOW = mkdir -p $(RED_TILE_WORK) && cd $(RED_TILE_WORK) && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(RED_TILE_ROOT)/flow/red_tile/config.mk \
    WORK_HOME=$(RED_TILE_WORK) \
    NUM_CORES=$(RED_TILE_CORES) \
    DONT_USE_CELLS='$(RED_TILE_DONT_USE)'

.PHONY: red_tile-synth red_tile-floorplan red_tile-place red_tile-cts red_tile-gpl-check \
  red_tile-place-timing red_tile-cts-timing red_tile-place-image red_tile-clean-layout red_tile-clean

red_tile-synth:
	$(RED_TILE_FLOW) synth

red_tile-floorplan:
	$(RED_TILE_FLOW) floorplan

red_tile-place:
	$(RED_TILE_FLOW) place

red_tile-cts:
	$(RED_TILE_FLOW) cts

# the flow's run target pipes through tee and loses the exit code, so a pass leaves a file
red_tile-gpl-check:
	$(RED_TILE_FLOW) $(RED_TILE_RESULTS)/3_3_place_gp.odb
	rm -f $(RED_TILE_REPORTS)/gpl_check.pass
	$(RED_TILE_FLOW) run RUN_SCRIPT=$(RED_TILE_ROOT)/flow/red_tile/gpl_check.tcl RUN_LOG_NAME_STEM=gpl_check
	@test -f $(RED_TILE_REPORTS)/gpl_check.pass || { echo "red_tile: global placement check failed"; exit 1; }

red_tile-place-timing: red_tile-place
	$(RED_TILE_FLOW) run RUN_SCRIPT=$(RED_TILE_ROOT)/flow/red_tile/stage_timing.tcl \
	  RUN_LOG_NAME_STEM=timing_3_place TILE_TIMING_STAGE=3_place

red_tile-cts-timing: red_tile-cts
	$(RED_TILE_FLOW) run RUN_SCRIPT=$(RED_TILE_ROOT)/flow/red_tile/stage_timing.tcl \
	  RUN_LOG_NAME_STEM=timing_4_cts TILE_TIMING_STAGE=4_cts

red_tile-place-image: red_tile-place
	cd $(RED_TILE_WORK) && TILE_IMAGE_ODB=$(RED_TILE_RESULTS)/3_place.odb \
	  TILE_IMAGE_DEF=$(RED_TILE_WORK)/red_tile_place.def \
	  openroad -threads $(RED_TILE_CORES) -no_splash -exit $(RED_TILE_ROOT)/flow/red_tile/place_image.tcl
	$(RED_TILE_PYTHON) $(RED_TILE_ROOT)/flow/red_tile/place_image.py \
	  $(RED_TILE_WORK)/red_tile_place.def $(RED_TILE_WORK)/red_tile_place.png

# the flow does not see a changed outline or hook, so the layout steps are cleared by hand
red_tile-clean-layout:
	$(RED_TILE_FLOW) clean_floorplan clean_place clean_cts

red_tile-clean:
	rm -rf $(RED_TILE_WORK)

.PHONY: red_tile-route red_tile-final red_tile-views

red_tile-route: red_tile-cts
	$(RED_TILE_FLOW) route

red_tile-final: red_tile-route
	$(RED_TILE_FLOW) finish

# timing views, one corner a session, and the abstract; from the routed tile unless told otherwise
RED_TILE_VIEW_STAGE ?= 6_final
RED_TILE_VIEWS := $(RED_TILE_WORK)/views

# The views are written beside the old ones and replace only those whose content changed, so that
# the top's flow, which reads them, is not started again by their dates alone.
red_tile-views:
	rm -rf $(RED_TILE_VIEWS)/new && mkdir -p $(RED_TILE_VIEWS)/new
	for corner in slow fast typ; do \
	  $(RED_TILE_FLOW) run RUN_SCRIPT=$(RED_TILE_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEW_SDC=$(RED_TILE_ROOT)/constraints/red_tile/func.sdc VIEW_STAGE=$(RED_TILE_VIEW_STAGE) VIEW_CORNER=$$corner VIEW_DIR=$(RED_TILE_VIEWS)/new || exit 1; \
	done
	cd $(RED_TILE_VIEWS)/new && for view in *; do \
	  if cmp -s $$view ../$$view; then rm $$view; else mv $$view ../$$view && echo "red_tile-views: $$view changed"; fi; \
	done
	rmdir $(RED_TILE_VIEWS)/new

red_tile-final-timing: red_tile-final
	$(RED_TILE_FLOW) run RUN_SCRIPT=$(RED_TILE_ROOT)/flow/red_tile/final_timing.tcl RUN_LOG_NAME_STEM=final_timing
