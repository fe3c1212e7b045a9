# Firebrick-CCR: both levels from the RTL to GDS, the testbench and the checks.
# Tool commands live in tools/, stage scripts in flow/.

PYTHON ?= python3
NUM_CORES ?= 8
export NUM_CORES

FLOW = $(MAKE) --no-print-directory -f tools/flow.mk -f flow/flow.mk DESIGN=ccr_quadrant
TOP_FLOW = $(MAKE) --no-print-directory -f flow/ccr_top/top.mk

include model/model.mk
include tools/sim.mk
include signoff.mk
include tests/rtl_checks.mk
include handoff.mk
include eco/partial_flags/eco.mk

.PHONY: all cases bench grade-designs check-grade-designs quadrant quadrant-placed top ci ci-quadrant early-top signoff signoff-quadrant signoff-top handoff \
        signoff-top-extra-drc doc-images record clean

all: model bench quadrant top

# TESTBENCH
cases:
	$(PYTHON) -B tests/gen_cases.py

bench:
	signoff run signoff/ccr_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

# 150 MHZ GRADE DESIGN FILES
# Written from the specification's design files and the grade's locked clock period.
grade_design = $(PYTHON) -B scripts/grade_design.py --design $(2) --limits signoff/$(1)_150.limits.toml \
                 --clock $(3) --output designs/$(1)_150.json $(4)

# The ECO top's design file names the patched copy of the sources and the bench's new runs.
eco_design = $(PYTHON) -B scripts/eco_design.py --design design.json --source build/eco/partial_flags \
               --plusargs eco/partial_flags/plusargs.txt --output designs/ccr_top_eco2.json $(1)

grade-designs:
	$(call grade_design,ccr_top,design.json,clk_core)
	$(call grade_design,ccr_quadrant,designs/ccr_quadrant.json,gclk)
	$(call eco_design)
	$(PYTHON) -B scripts/grade_design.py --design designs/ccr_top_eco2.json --limits signoff/ccr_top_150.limits.toml \
	  --clock clk_core --output designs/ccr_top_eco2_150.json

check-grade-designs:
	$(call grade_design,ccr_top,design.json,clk_core,--check)
	$(call grade_design,ccr_quadrant,designs/ccr_quadrant.json,gclk,--check)
	$(call eco_design,--check)
	$(PYTHON) -B scripts/grade_design.py --design designs/ccr_top_eco2.json --limits signoff/ccr_top_150.limits.toml \
	  --clock clk_core --output designs/ccr_top_eco2_150.json --check

# LAYOUT
quadrant:
	$(FLOW) final

quadrant-placed:
	$(FLOW) place views-place

top: quadrant
	$(TOP_FLOW) gds

# CONTINUOUS INTEGRATION
ci-quadrant:
	$(FLOW) ci-flow

early-top: quadrant-placed
	$(TOP_FLOW) synth
	signoff run signoff/ccr_top.toml --early build/ccr_top/synth/ccr_top.v --out build/signoff/ccr_top.early

ci: model bench rtl-checks ci-quadrant early-top

# PICTURES
# The flow leaves its pictures under build/; this copies the final layouts' into doc/img.
doc-images:
	$(FLOW) doc-image-final doc-image-spares
	$(TOP_FLOW) doc-image-final doc-image-spares

# SIGN-OFF
# A sign-off run writes nothing outside build/, so the checkout stays clean for the hand-off.
# make record then writes the figures of all four last whole runs to runs/signoff.csv.
SIGNOFF_FLAGS ?= -j 12
SIGNOFF_QUADRANT_RUNS = ccr_quadrant ccr_quadrant_150
SIGNOFF_TOP_RUNS = ccr_top ccr_top_150
SIGNOFF_ECO2_RUNS = ccr_top_eco2 ccr_top_eco2_150
SIGNOFF_RUNS = $(SIGNOFF_QUADRANT_RUNS) $(SIGNOFF_TOP_RUNS) $(SIGNOFF_ECO2_RUNS)

signoff-run-%:
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) --out build/signoff/$*

# The runs go one at a time and in order, the quadrant's before the top's. A run that fails does
# not stop the later ones (-k), so one pass shows everything that is still open.
signoff-quadrant: quadrant
	$(MAKE) --no-print-directory -j1 -k $(SIGNOFF_QUADRANT_RUNS:%=signoff-run-%)

signoff-top: top signoff-quadrant
	$(MAKE) --no-print-directory -j1 -k $(SIGNOFF_TOP_RUNS:%=signoff-run-%)

# In make signoff release 1.4 is rebuilt and compared with its checksums, and the ECO of
# release 1.5 is made on its top. The two quadrant runs then go side by side on half the
# threads each, the released and the ECO top one at a time, and the own checks of both tops at
# both grades two at a time.
SIGNOFF_PAIR_FLAGS ?= -j 6

signoff: top eco2
	@status=0; \
	$(MAKE) --no-print-directory -j2 -k $(SIGNOFF_QUADRANT_RUNS:%=signoff-run-%) SIGNOFF_FLAGS="$(SIGNOFF_PAIR_FLAGS)" \
	  || status=1; \
	$(MAKE) --no-print-directory -j1 -k $(SIGNOFF_TOP_RUNS:%=signoff-run-%) $(SIGNOFF_ECO2_RUNS:%=signoff-run-%) || status=1; \
	$(MAKE) --no-print-directory -j2 -k $(GRADES:%=own-checks-%) $(GRADES:%=own-checks-eco2-%) || status=1; \
	exit $$status

# The kit's extra DRC rules on the top's GDS, which sign-off leaves out above 10,000 cells.
# They take hours on one core, so they run on their own, after a whole sign-off of the top.
# EXTRA_DRC_TOP=ccr_top_eco2 runs them on the ECO top's GDS.
EXTRA_DRC_TOP ?= ccr_top
EXTRA_DRC_DIR = build/signoff/$(EXTRA_DRC_TOP)_extra_drc

signoff-top-extra-drc:
	@mkdir -p build/extra_drc
	sed 's/^extra_rules = false/extra_rules = true/' signoff/ccr_top_common.toml > build/extra_drc/ccr_top_common.toml
	sed 's|"signoff/ccr_top_common.toml"|"build/extra_drc/ccr_top_common.toml"|' signoff/$(EXTRA_DRC_TOP).toml \
	  > build/extra_drc/$(EXTRA_DRC_TOP).toml
	@grep -q '^extra_rules = true' build/extra_drc/ccr_top_common.toml
	@grep -q '"build/extra_drc/ccr_top_common.toml"' build/extra_drc/$(EXTRA_DRC_TOP).toml
	signoff run build/extra_drc/$(EXTRA_DRC_TOP).toml --only drc -j 4 --out $(EXTRA_DRC_DIR)

record:
	$(PYTHON) -B scripts/record_figures.py --report $(SIGNOFF_RUNS:%=build/signoff/%/report.json) \
	  --output runs/signoff.csv

clean:
	rm -rf build/*
