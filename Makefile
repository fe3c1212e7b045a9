# Firebrick-CCR: both levels from the RTL to GDS, the testbench and the checks.
# Tool commands live in tools/, stage scripts in flow/.

PYTHON ?= python3
NUM_CORES ?= 8
export NUM_CORES

FLOW = $(MAKE) --no-print-directory -f tools/flow.mk -f flow/flow.mk DESIGN=ccr_quadrant
TOP_FLOW = $(MAKE) --no-print-directory -f flow/ccr_top/top.mk
TOP_2X2_FLOW = $(MAKE) --no-print-directory -f flow/ccr_top_2x2/top.mk

include model/model.mk
include tools/sim.mk
include signoff.mk
include tests/rtl_checks.mk
include handoff.mk
include eco/partial_flags/eco.mk
include eco/reset_crossings/crossings.mk

.PHONY: all cases bench grade-designs check-grade-designs quadrant quadrant-placed top top-2x2 ci ci-quadrant early-top early-top-2x2 signoff signoff-quadrant signoff-top handoff \
        signoff-top-extra-drc signoff-top-strict-antenna doc-images record clean

all: model bench quadrant top

# TESTBENCH
cases:
	$(PYTHON) -B tests/gen_cases.py

bench: crossings-source
	signoff run signoff/ccr_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

# 150 MHZ GRADE DESIGN FILES
# Written from the specification's design files and the grade's locked clock period.
grade_design = $(PYTHON) -B scripts/grade_design.py --design $(2) --limits signoff/$(1)_150.limits.toml \
                 --clock $(3) --output designs/$(1)_150.json $(4)

# The ECO top's design file names the patched copy of the sources and the bench's new runs.
eco_design = $(PYTHON) -B scripts/eco_design.py --design design.json --source build/eco/partial_flags \
               --plusargs eco/partial_flags/plusargs.txt --output designs/ccr_top_eco2.json $(1)

# Release 1.7's design file names the copy with the mend, and the same runs as release 1.5's.
crossings_design = $(PYTHON) -B scripts/eco_design.py --design design.json --source build/eco/reset_crossings \
                     --plusargs eco/partial_flags/plusargs.txt --output designs/ccr_top_crossings.json $(1)

grade-designs:
	$(call grade_design,ccr_top,design.json,clk_core)
	$(call grade_design,ccr_quadrant,designs/ccr_quadrant.json,gclk)
	$(call eco_design)
	$(PYTHON) -B scripts/grade_design.py --design designs/ccr_top_eco2.json --limits signoff/ccr_top_150.limits.toml \
	  --clock clk_core --output designs/ccr_top_eco2_150.json
	$(call crossings_design)
	$(PYTHON) -B scripts/grade_design.py --design designs/ccr_top_crossings.json --limits signoff/ccr_top_150.limits.toml \
	  --clock clk_core --output designs/ccr_top_crossings_150.json

check-grade-designs:
	$(call grade_design,ccr_top,design.json,clk_core,--check)
	$(call grade_design,ccr_quadrant,designs/ccr_quadrant.json,gclk,--check)
	$(call eco_design,--check)
	$(PYTHON) -B scripts/grade_design.py --design designs/ccr_top_eco2.json --limits signoff/ccr_top_150.limits.toml \
	  --clock clk_core --output designs/ccr_top_eco2_150.json --check
	$(call crossings_design,--check)
	$(PYTHON) -B scripts/grade_design.py --design designs/ccr_top_crossings.json --limits signoff/ccr_top_150.limits.toml \
	  --clock clk_core --output designs/ccr_top_crossings_150.json --check

# LAYOUT
quadrant:
	$(FLOW) final

quadrant-placed:
	$(FLOW) place views-place

# Release 1.7's 1x4 top, from the patched sources, on the quadrant's views (build/ccr_top)
top: quadrant crossings-source
	$(TOP_FLOW) gds

# The derivative in a 2x2 outline, from the same sources, around release 1.4's quadrant
# (build/2x2/ccr_top)
top-2x2: quadrant crossings-source
	$(TOP_2X2_FLOW) gds

# CONTINUOUS INTEGRATION
ci-quadrant:
	$(FLOW) ci-flow

early-top: quadrant-placed crossings-source
	$(TOP_FLOW) synth
	signoff run signoff/ccr_top.toml --early build/ccr_top/synth/ccr_top.v --out build/signoff/ccr_top.early

early-top-2x2: quadrant-placed crossings-source
	$(TOP_2X2_FLOW) synth
	signoff run signoff/ccr_top_2x2.toml --early build/2x2/ccr_top/synth/ccr_top.v --out build/signoff/ccr_top_2x2.early

ci: model bench rtl-checks ci-quadrant early-top early-top-2x2

# PICTURES
# The flow leaves its pictures under build/; this copies the final layouts' into doc/img.
doc-images:
	$(FLOW) doc-image-final doc-image-spares
	$(TOP_FLOW) doc-image-final doc-image-spares
	$(TOP_2X2_FLOW) doc-image-2x2

# SIGN-OFF
# A sign-off run writes nothing outside build/, so the checkout stays clean for the hand-off.
# make record then writes the figures of all four last whole runs to runs/signoff.csv.
SIGNOFF_FLAGS ?= -j 12
SIGNOFF_QUADRANT_RUNS = ccr_quadrant ccr_quadrant_150
SIGNOFF_TOP_RUNS = ccr_top ccr_top_150
SIGNOFF_2X2_RUNS = ccr_top_2x2 ccr_top_2x2_150
SIGNOFF_RUNS = $(SIGNOFF_QUADRANT_RUNS) $(SIGNOFF_TOP_RUNS) $(SIGNOFF_2X2_RUNS)

signoff-run-%:
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) --out build/signoff/$*

# The runs go one at a time and in order, the quadrant's before the top's. A run that fails does
# not stop the later ones (-k), so one pass shows everything that is still open.
signoff-quadrant: quadrant
	$(MAKE) --no-print-directory -j1 -k $(SIGNOFF_QUADRANT_RUNS:%=signoff-run-%)

signoff-top: top signoff-quadrant
	$(MAKE) --no-print-directory -j1 -k $(SIGNOFF_TOP_RUNS:%=signoff-run-%)

# RELEASE 1.4'S QUADRANT
# Both tops stand on release 1.4's quadrant, which make rebuilds from the locked RTL and compares
# with the seven quadrant files of the release's checksums.
check-release-1-4-quadrant: quadrant
	@mkdir -p build/checks
	@grep ' build/ccr_quadrant/' eco/partial_flags/release_1_4.sha256 > build/checks/release_1_4_quadrant.sha256
	@test "$$(wc -l < build/checks/release_1_4_quadrant.sha256)" -eq 7 \
	  || { echo "$@: expected the quadrant's seven files in release 1.4's checksums"; exit 1; }
	$(PYTHON) -B scripts/check_rebuild.py --sums build/checks/release_1_4_quadrant.sha256 --gds-dates \
	  build/ccr_quadrant/final/ccr_quadrant.gds

.PHONY: check-release-1-4-quadrant

# In make signoff release 1.4's quadrant is rebuilt and compared with its checksums, and both
# tops of release 1.7 are laid out from the patched sources. The two quadrant runs then go side
# by side on half the threads each, the tops' runs one at a time, and the own checks of both
# tops at both grades two at a time.
SIGNOFF_PAIR_FLAGS ?= -j 6

signoff: check-release-1-4-quadrant top top-2x2
	@status=0; \
	$(MAKE) --no-print-directory -j2 -k $(SIGNOFF_QUADRANT_RUNS:%=signoff-run-%) SIGNOFF_FLAGS="$(SIGNOFF_PAIR_FLAGS)" \
	  || status=1; \
	$(MAKE) --no-print-directory -j1 -k $(SIGNOFF_TOP_RUNS:%=signoff-run-%) $(SIGNOFF_2X2_RUNS:%=signoff-run-%) \
	  || status=1; \
	$(MAKE) --no-print-directory -j2 -k $(GRADES:%=own-checks-%) $(GRADES:%=own-checks-2x2-%) || status=1; \
	exit $$status

# The kit's extra DRC rules on the top's GDS, which sign-off leaves out above 10,000 cells.
# They take hours on one core, so they run on their own, after a whole sign-off of the top.
# EXTRA_DRC_TOP=ccr_top_eco2 runs them on the ECO top's GDS, and EXTRA_DRC_TOP=ccr_top_2x2 on
# the derivative's.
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

# STRICTER ANTENNA DECK
# The kit's antenna deck takes a net as protected when a diode joins it through any layer, so a
# diode that only a higher metal reaches also covers the lower layers' ratios. Sign-off does not
# see the diodes that the quadrant's LEF hides either. The stricter copy, made here from the
# kit's deck at run time, counts each layer's ratio with only the diodes that the layers up to
# it join, at the limit without a diode (200). STRICT_ANTENNA_TOP=ccr_top_eco2 runs it on the
# ECO top's GDS and STRICT_ANTENNA_TOP=ccr_top_2x2 on the derivative's. About 25 minutes; each run first shows the check failing on a bad layout.
KLAYOUT ?= klayout
STRICT_ANTENNA_THREADS ?= 4
STRICT_ANTENNA_TOP ?= ccr_top
STRICT_ANTENNA_GDS_ccr_top = build/ccr_top/final/ccr_top.gds
STRICT_ANTENNA_GDS_ccr_top_eco2 = build/eco2/ccr_top/final/ccr_top.gds
STRICT_ANTENNA_GDS_ccr_top_2x2 = build/2x2/ccr_top/final/ccr_top.gds
STRICT_ANTENNA_DIR = build/strict_antenna/$(STRICT_ANTENNA_TOP)
STRICT_ANTENNA_DECK = build/strict_antenna/strict.drc
KIT_RULE_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_ANTENNA_METALS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
STRICT_ANTENNA_VIAS = Via1 Via2 Via3 Via4 TopVia1 TopVia2
STRICT_ANTENNA_RULES = Ant.a Ant.c $(foreach m,$(STRICT_ANTENNA_METALS),Ant.b_$(m) Ant.e_$(m)) \
                       $(foreach v,$(STRICT_ANTENNA_VIAS),Ant.d_$(v) Ant.f_$(v)) Ant.g Ant.h Ant.i
STRICT_ANTENNA_LAYERS = activ_drw gatpoly_drw cont_drw metal1_drw metal2_drw metal3_drw metal4_drw metal5_drw \
                        topmetal1_drw topmetal2_drw via1_drw via2_drw via3_drw via4_drw topvia1_drw topvia2_drw
# $(1): GDS, $(2): top cell, $(3): folder, $(4): layers that must hold polygons
define strict_antenna
	@mkdir -p $(3)
	$(KLAYOUT) -b -r $(STRICT_ANTENNA_DECK) -rd input=$(abspath $(1)) -rd topcell=$(2) -rd threads=$(STRICT_ANTENNA_THREADS) \
	  -rd report=$(abspath $(3))/antenna.lyrdb > $(3)/antenna.log 2>&1 || { tail -n 20 $(3)/antenna.log; exit 1; }
	$(PYTHON) -B scripts/check_antenna_markers.py --report $(3)/antenna.lyrdb --log $(3)/antenna.log \
	  --layers $(4) --rules $(STRICT_ANTENNA_RULES) --output $(3)/antenna.rpt
endef

$(STRICT_ANTENNA_DECK): FORCE
	@mkdir -p $(@D)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_RULE_DECKS)'|" $(KIT_RULE_DECKS)/antenna.drc > $@.tmp
	@grep -q "put('has_diode', 0)" $@.tmp && grep -q '"d" => diode, var =>' $@.tmp \
	  && grep -q "area(d) > 0.16 ? 0 : area(#{var})" $@.tmp && grep -q "^script_dir = '$(KIT_RULE_DECKS)'" $@.tmp \
	  || { echo "strict antenna deck: the kit's deck no longer takes the edits"; exit 1; }
	@mv $@.tmp $@

# On two one-transistor layouts: a gate on a 1 um Metal1 pad passes, and one on a 100 um plate
# must fail on Ant.b_Metal1.
STRICT_ANTENNA_SELFTEST = build/selftest/strict_antenna

check-strict-antenna-selftest: $(STRICT_ANTENNA_DECK)
	@test -n "$(PYTHON_EXE)" || { echo "$@: PYTHON_EXE must name the Python with the klayout module"; exit 1; }
	@rm -rf $(STRICT_ANTENNA_SELFTEST) && mkdir -p $(STRICT_ANTENNA_SELFTEST)
	$(PYTHON_EXE) -B tests/antenna/make_cases.py --out $(STRICT_ANTENNA_SELFTEST)
	$(call strict_antenna,$(STRICT_ANTENNA_SELFTEST)/good.gds,antenna_case,$(STRICT_ANTENNA_SELFTEST)/good,activ_drw gatpoly_drw cont_drw metal1_drw) \
	  > /dev/null
	@! $(PYTHON) -B scripts/check_antenna_markers.py --report $(STRICT_ANTENNA_SELFTEST)/good/antenna.lyrdb \
	  --log $(STRICT_ANTENNA_SELFTEST)/good/antenna.log --layers metal2_drw --rules $(STRICT_ANTENNA_RULES) \
	  --output $(STRICT_ANTENNA_SELFTEST)/good/no_metal2.rpt > /dev/null
	@mkdir -p $(STRICT_ANTENNA_SELFTEST)/plate
	@$(KLAYOUT) -b -r $(STRICT_ANTENNA_DECK) -rd input=$(abspath $(STRICT_ANTENNA_SELFTEST))/plate.gds -rd topcell=antenna_case \
	  -rd threads=$(STRICT_ANTENNA_THREADS) -rd report=$(abspath $(STRICT_ANTENNA_SELFTEST))/plate/antenna.lyrdb \
	  > $(STRICT_ANTENNA_SELFTEST)/plate/antenna.log 2>&1
	@! $(PYTHON) -B scripts/check_antenna_markers.py --report $(STRICT_ANTENNA_SELFTEST)/plate/antenna.lyrdb \
	  --log $(STRICT_ANTENNA_SELFTEST)/plate/antenna.log --layers activ_drw gatpoly_drw cont_drw metal1_drw \
	  --rules $(STRICT_ANTENNA_RULES) --output $(STRICT_ANTENNA_SELFTEST)/plate/antenna.rpt > /dev/null
	@grep -qx "FAIL Ant.b_Metal1: 1 markers" $(STRICT_ANTENNA_SELFTEST)/plate/antenna.rpt
	@echo "strict antenna deck: passes a 1 um pad, fails a 100 um plate on Ant.b_Metal1 and a layout without Metal2"

signoff-top-strict-antenna: check-strict-antenna-selftest
	@test -f "$(STRICT_ANTENNA_GDS_$(STRICT_ANTENNA_TOP))" || { echo "$@: no GDS for $(STRICT_ANTENNA_TOP)"; exit 1; }
	$(call strict_antenna,$(STRICT_ANTENNA_GDS_$(STRICT_ANTENNA_TOP)),ccr_top,$(STRICT_ANTENNA_DIR),$(STRICT_ANTENNA_LAYERS))

.PHONY: check-strict-antenna-selftest signoff-top-strict-antenna

record:
	$(PYTHON) -B scripts/record_figures.py --report $(SIGNOFF_RUNS:%=build/signoff/%/report.json) \
	  --output runs/signoff.csv

clean:
	rm -rf build/*
