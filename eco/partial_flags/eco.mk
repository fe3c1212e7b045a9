# RELEASE 1.5: PARTIAL-FRAME FLAGS AND METAL REVISION
# Release 1.4 is rebuilt from the locked RTL and the unchanged scripts and checked against its
# checksums. The change is a set of patches to a copy of the sources, and a metal-only stage
# that wires spare cells of the routed 1.4 top into the patched netlist.

ECO2_NAME = partial_flags
ECO2_DIR = eco/partial_flags
ECO2_SOURCE = build/eco/partial_flags
ECO2_BUILD = build/eco2
ECO2_RESULT = $(ECO2_BUILD)/ccr_top
ECO2_FINAL = $(ECO2_RESULT)/final
ECO2_PATCHES = $(addprefix $(ECO2_DIR)/,rtl.patch model.patch tb.patch cases.patch)
ECO2_START_DB = build/ccr_top/final/ccr_top.odb
ECO2_START_DEF = build/ccr_top/final/ccr_top.def
ECO2_RTL = $(addprefix $(ECO2_SOURCE)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# The ECO's wires stay on Metal2 to Metal4, with Metal1 inside the pins and Via1 to Via3, so
# that Metal5, both top metals and their vias keep release 1.4's masks.
ECO2_LAYERS = Metal2-Metal4

.PHONY: eco2-source eco2-bench eco2-synth eco2 eco2-gds check-release-1-4

# RELEASE 1.4 REBUILT
# Release 1.4's runs wrote byte-identical GDS, DEF, netlists and views, and its GDS carries no
# date, so checksums compare the rebuild with it. The top's views are compared at the hand-off,
# which makes them.
check-release-1-4: top
	$(PYTHON) -B scripts/check_rebuild.py --sums $(ECO2_DIR)/release_1_4.sha256 --gds-dates \
	  build/ccr_quadrant/final/ccr_quadrant.gds build/ccr_top/final/ccr_top.gds

# PATCHED SOURCES
# rtl, tb, tests and the model are copied and patched in order. Files whose content did not
# change keep their dates, so nothing downstream runs again for a rewrite.
eco2-source:
	@rm -rf $(ECO2_SOURCE).new && mkdir -p $(ECO2_SOURCE).new $(ECO2_SOURCE)
	@cp -r rtl tb tests model $(ECO2_SOURCE).new/
	@for patch in $(ECO2_PATCHES); do \
	  patch -p1 -s -N --fuzz=0 --no-backup-if-mismatch -r - -d $(ECO2_SOURCE).new < $$patch \
	    || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete $(ECO2_SOURCE).new/ $(ECO2_SOURCE)/
	@rm -rf $(ECO2_SOURCE).new
	@echo "eco2: sources patched in $(ECO2_SOURCE)"

# The patched model's own tests, and the patched bench on the patched RTL
eco2-bench: eco2-source
	$(PYTHON) -B $(ECO2_SOURCE)/model/test_model.py
	signoff run signoff/ccr_top_eco2.toml --only lock,design,bench --out build/signoff/eco2_bench

# The patched top synthesized whole, which sign-off's equivalence compares the ECO top with
eco2-synth: eco2-source
	$(TOP_FLOW) synth BUILD_DIR=$(ECO2_BUILD) RTL_FILES="$(ECO2_RTL)"

# ECO STAGE
# On the rebuilt 1.4 top, which check-release-1-4 has compared with the release. The edits
# and the route of the changed nets run in one session, in which every other net is held as
# fixed metal. The released DEF then takes the changed nets' wiring, and the result is read
# back for its checks, extraction and reports.
ECO2_STAGE_INPUTS = $(ECO2_START_DB) $(ECO2_START_DEF) $(addprefix $(ECO2_DIR)/,eco.tcl edits.tcl import.tcl report.tcl) \
                    scripts/eco_splice.py flow/scripts/drc_count.py flow/common/open.tcl flow/common/extract_wires.tcl \
                    flow/common/extract.tcl flow/common/report_stage.tcl flow/common/check_supply.tcl flow/ccr_top/scenes.tcl \
                    flow/ccr_top/report_clocks.tcl flow/ccr_top/config.mk flow/ccr_top/top.mk flow/common/stages.mk tools/flow.mk \
                    constraints/ccr_top.sdc constraints/ccr_top_shift.sdc

$(ECO2_RESULT)/stamps/eco.hash: check-release-1-4 FORCE
	@mkdir -p $(@D)
	@$(PYTHON) flow/scripts/stamp.py $@ $(ECO2_STAGE_INPUTS) --values 'ECO2_LAYERS=$(ECO2_LAYERS)'

# The stage's product is named by a file of its own, so that the checks, which read the ECO
# database under other settings, never make it.
ECO2_DONE = $(ECO2_RESULT)/stamps/eco.done
ECO2_LOGS = $(ECO2_RESULT)/logs
ECO2_REPORTS = $(ECO2_RESULT)/reports
eco2_session = $(TOP_FLOW) run-tcl TCL=$(ECO2_DIR)/$(1) BUILD_DIR=$(ECO2_BUILD) NUM_CORES=$(NUM_CORES) $(2) \
                 > $(ECO2_LOGS)/$(1:.tcl=.log) 2>&1 || { tail -n 30 $(ECO2_LOGS)/$(1:.tcl=.log); exit 1; }

$(ECO2_DONE): $(ECO2_RESULT)/stamps/eco.hash
	@rm -rf $(ECO2_FINAL) $(ECO2_RESULT)/route $(ECO2_REPORTS)
	@mkdir -p $(ECO2_FINAL) $(ECO2_RESULT)/route $(ECO2_LOGS) $(ECO2_REPORTS)
	@echo "eco2: edits and route on $(ECO2_START_DB)"
	@$(call eco2_session,eco.tcl,STAGE_IN_DB=$(ECO2_START_DB) STAGE_OUT=$(ECO2_RESULT)/route/ccr_top \
	  ECO_EDITS=$(ECO2_DIR)/edits.tcl ECO_LAYERS=$(ECO2_LAYERS))
	@grep -h "^eco: " $(ECO2_LOGS)/eco.log
	@$(PYTHON) -B scripts/eco_splice.py --base $(ECO2_START_DEF) --routed $(ECO2_RESULT)/route/ccr_top_routed.def \
	  --nets $(ECO2_REPORTS)/eco_nets.tsv --output $(ECO2_FINAL)/ccr_top.def
	@$(call eco2_session,import.tcl,ECO_DEF=$(ECO2_FINAL)/ccr_top.def STAGE_OUT=$(ECO2_FINAL)/ccr_top)
	@echo "eco2: checks and reports on $(ECO2_FINAL)/ccr_top.def"
	@$(call eco2_session,report.tcl,STAGE_IN_DB=$(ECO2_FINAL)/ccr_top.odb STAGE_OUT=$(ECO2_FINAL)/ccr_top \
	  CLOCK_TREE_BUILT=1 STAGE_NAME=eco2)
	@grep -h "^eco: \|^supply check" $(ECO2_LOGS)/report.log
	@$(PYTHON) flow/scripts/drc_count.py --report $(ECO2_REPORTS)/eco_drc.rpt --log $(ECO2_LOGS)/report.log \
	  > $(ECO2_REPORTS)/eco_drc_count.rpt
	@cat $(ECO2_REPORTS)/eco_drc_count.rpt
	@grep -qx "violations 0" $(ECO2_REPORTS)/eco_drc_count.rpt || { echo "eco2: the router's check finds violations"; exit 1; }
	@if [ -s $(ECO2_REPORTS)/eco_antenna.rpt ]; then echo "eco2: antenna violations"; cat $(ECO2_REPORTS)/eco_antenna.rpt; exit 1; fi
	@cat $(ECO2_REPORTS)/eco2_slack.rpt
	@touch $@

# GDS and picture of the ECO top, by the top's own rules on the ECO's DEF
eco2-gds: $(ECO2_DONE)
	$(TOP_FLOW) gds BUILD_DIR=$(ECO2_BUILD) -o $(ECO2_FINAL)/ccr_top.odb

# PICTURES OF THE CHANGE
# The wires that the change added (coloured by metal) and removed (grey) over the cell outlines,
# in two windows along the south strip: the bus, ID and controller side, and the readout side.
ECO2_IMAGE_WEST = $(ECO2_FINAL)/ccr_top_change_west.png
ECO2_IMAGE_EAST = $(ECO2_FINAL)/ccr_top_change_east.png
ECO2_WINDOW_WEST = 2140 100 3120 320
ECO2_WINDOW_EAST = 3050 100 4210 320

$(ECO2_FINAL)/ccr_top_change_%.png: $(ECO2_DONE) flow/scripts/change_image.py
	@$(MAKE) --no-print-directory eco2-gds
	@$(PYTHON_EXE) -B flow/scripts/change_image.py --base build/ccr_top/final/ccr_top.gds --gds $(ECO2_FINAL)/ccr_top.gds \
	  --top ccr_top --window $(ECO2_WINDOW_$(shell echo $* | tr a-z A-Z)) --output $@

eco2-image: $(ECO2_IMAGE_WEST) $(ECO2_IMAGE_EAST)

# Copied into doc/img as the other pictures are
eco2-doc-images: eco2-image
	@mkdir -p doc/img
	for side in west east; do \
	  convert $(ECO2_FINAL)/ccr_top_change_$$side.png -resize 1000x -colors 16 -strip -define png:exclude-chunks=date,time \
	    PNG8:doc/img/ccr_top_eco2_$$side.png; \
	done

.PHONY: eco2-image eco2-doc-images

# ALL OF THE ECO
eco2: eco2-synth eco2-gds eco2-image

# RELEASE 1.5 REBUILT
# The ECO top's GDS, DEF and final netlist against release 1.5's checksums, taken from the
# clean rebuild of its commit in release run r17 (eco/release_1_5.sha256). The hand-off compares
# the ECO top's LEF and timing views (eco/release_1_5_top_views.sha256).
check-release-1-5: eco2
	$(PYTHON) -B scripts/check_rebuild.py --sums eco/release_1_5.sha256 --gds-dates $(ECO2_FINAL)/ccr_top.gds

.PHONY: check-release-1-5
