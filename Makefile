# Itajai-RED build: model, cases, bench, layout of red_tile and red_top, sign-off
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
ROOT := $(CURDIR)

.PHONY: all cases model-test bench bench-tile bench-top early check signoff clean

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

include flow/red_tile/tile.mk
include flow/red_top/top.mk

clean:
	rm -rf build/*
