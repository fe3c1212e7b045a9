# Firebrick-CCR: every level from the RTL to placement, the testbench and the checks.
# The tool commands live in tools/; the stage scripts in flow/.

PYTHON ?= python3
NUM_CORES ?= 8
export NUM_CORES

FLOW = $(MAKE) --no-print-directory -f tools/flow.mk -f flow/flow.mk DESIGN=ccr_quadrant
TOP_FLOW = $(MAKE) --no-print-directory -f flow/ccr_top/top.mk

include model/model.mk
include tools/sim.mk

.PHONY: all cases bench mutants ci ci-quadrant early-top check-floorplan quadrant top signoff clean

all: model bench quadrant top

# TESTBENCH
cases:
	$(PYTHON) -B tests/gen_cases.py

bench:
	signoff run signoff/ccr_top.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/ccr_top.toml --only mutants --out build/signoff/mutants

# LAYOUT
quadrant:
	$(FLOW) place

top:
	$(TOP_FLOW) place

ci-quadrant:
	$(FLOW) ci-flow

early-top:
	$(TOP_FLOW) synth
	signoff run signoff/ccr_top.toml --early build/ccr_top/synth/ccr_top.v --out build/signoff/ccr_top.early

# CONTINUOUS INTEGRATION
ci: model bench ci-quadrant early-top

clean:
	rm -rf build/*
