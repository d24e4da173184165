# Itajai-RED build: model, cases, bench, layout of red_tile and red_top, sign-off
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
ROOT := $(CURDIR)

.PHONY: all cases model-test bench bench-tile bench-top mutants coverage tile-placed floorplan-check-tile \
  early early-tile early-top check check-tile check-top layout signoff handoff clean

all: red_top-place

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

bench-tile:
	signoff run signoff/red_tile.toml --only lock,design,bench --out build/signoff/bench_red_tile

bench-top:
	signoff run signoff/red_top.toml --only lock,design,bench --out build/signoff/bench_red_top

bench: bench-tile bench-top

mutants:
	signoff run signoff/red_tile.toml --only mutants --out build/signoff/mutants_red_tile -j 4
	signoff run signoff/red_top.toml --only mutants --out build/signoff/mutants_red_top -j 8

coverage:
	signoff run signoff/red_tile.toml --only coverage --out build/signoff/coverage_red_tile -j 4
	signoff run signoff/red_top.toml --only coverage --out build/signoff/coverage_red_top -j 4

# the CI's checks: function at both levels, the tile through global placement, early sign-off of
# both levels, and the floorplan targets of the placed tile
RED_TILE_GPL_ODB := build/red_tile/results/asap7/red_tile/base/3_3_place_gp.odb
RED_TOP_SYNTH_V := build/red_top/results/asap7/red_top/base/1_2_yosys.v

# The flow's makefile writes some results as side effects of other targets, so it fails under
# parallel jobs and is always given -j 1.
tile-placed:
	$(MAKE) -j 1 red_tile-gpl-check

floorplan-check-tile: tile-placed
	FLOORPLAN_ODB=$(RED_TILE_GPL_ODB) FLOORPLAN_DESIGN=red_tile FLOORPLAN_CONFIG=flow/red_tile/config.mk \
	  openroad -no_splash -exit flow/check_floorplan.tcl

early-tile: tile-placed
	signoff run signoff/red_tile.toml --early $(RED_TILE_GPL_ODB) --out build/signoff/early_red_tile -j 4

# the top's synthesis reads the tile's timing view; without a routed tile it is written from the
# tile's global placement
early-top: tile-placed
	test -f build/red_tile/views/red_tile_typ.lib || $(MAKE) -j 1 red_tile-views RED_TILE_VIEW_STAGE=3_3_place_gp
	$(MAKE) -j 1 red_top-synth
	$(MAKE) -j 1 red_top-reset-selftest
	signoff run signoff/red_top.toml --early $(RED_TOP_SYNTH_V) --out build/signoff/early_red_top -j 6

early: early-tile early-top

check-tile:
	signoff run signoff/red_tile.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_red_tile -j 3

check-top:
	signoff run signoff/red_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_red_top -j 7

# The steps run side by side within 15 cores, and the floorplan check and the early runs start
# once the tile is placed. With -k every step runs to its end, and a failure in any fails check.
check:
	$(MAKE) --no-print-directory -j 8 -k --output-sync=target model-test check-tile check-top \
	  fourstate-selftest latency floorplan-check-tile early

# Both levels to GDS and their views: the top's flow reads the routed tile's views and GDS, and
# the top's timing ECO runs on its routed database ahead of the finishing stage.
layout:
	$(MAKE) red_tile-final
	$(MAKE) red_tile-views
	$(MAKE) red_top-route
	$(MAKE) red_top-eco
	$(MAKE) red_top-final
	$(MAKE) red_top-views

# Layout and sign-off of both levels, and the project's own checks of what signoff does not
# measure (flow/signoff_steps.sh): the tile's sign-off and checks run beside the top's layout,
# and the top's checks beside its sign-off. Every step runs, each step's log and time go to
# build/signoff/steps, and the target fails at the end if any step failed: the tile is signed
# off whether or not the top's layout ends, and a top whose layout failed fails its own sign-off
# and checks for want of their files.
signoff:
	MAKE="$(MAKE)" bash flow/signoff_steps.sh

# hand-off views of both levels
handoff: layout
	$(MAKE) handoff-views

include flow/red_tile/tile.mk
include flow/red_top/top.mk
include flow/targets/targets.mk
include tb/fourstate/fourstate.mk
include tb/latency/latency.mk
include flow/scan/scan.mk
include flow/flat/flat.mk
include flow/power/power.mk
include flow/handoff/handoff.mk

clean:
	rm -rf build/*
