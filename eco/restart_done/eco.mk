# RELEASE 1.3: RESTART-DONE INTERRUPT
# The released design is rebuilt from the locked RTL and the unchanged scripts, and checked
# against release 1.2's checksums. The change then goes on as patches to a copy of the sources
# and a stage that brings the routed 1.2 top to the patched netlist.

ECO1_NAME = restart_done
ECO1_DIR = eco/restart_done
ECO1_SOURCE = build/eco/restart_done
ECO1_BUILD = build/eco1
ECO1_RESULT = $(ECO1_BUILD)/ccr_top
ECO1_FINAL = $(ECO1_RESULT)/final
ECO1_PATCHES = $(addprefix $(ECO1_DIR)/,rtl.patch model.patch tb.patch cases.patch)
ECO1_START_DB = build/ccr_top/final/ccr_top.odb
ECO1_RTL = $(addprefix $(ECO1_SOURCE)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
include tools/eco.mk

.PHONY: eco1-source eco1-bench eco1-synth eco1-logic eco1 eco1-gds check-release-1-2

# RELEASE 1.2 REBUILT
# Release 1.2's own runs wrote byte-identical GDS, DEF and netlists, and its GDS carries no
# date, so checksums compare the rebuild with it.
check-release-1-2: top
	$(PYTHON) -B scripts/check_rebuild.py --sums $(ECO1_DIR)/release_1_2.sha256 --gds-dates \
	  build/ccr_quadrant/final/ccr_quadrant.gds build/ccr_top/final/ccr_top.gds

# PATCHED SOURCES
# rtl, tb, tests and the model are copied and patched in order. Files whose content did not
# change keep their dates, so nothing downstream runs again for a rewrite.
eco1-source:
	@rm -rf $(ECO1_SOURCE).new && mkdir -p $(ECO1_SOURCE).new $(ECO1_SOURCE)
	@cp -r rtl tb tests model $(ECO1_SOURCE).new/
	@for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s -N --fuzz=0 --no-backup-if-mismatch -r - -d $(ECO1_SOURCE).new < $$patch \
	    || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete $(ECO1_SOURCE).new/ $(ECO1_SOURCE)/
	@rm -rf $(ECO1_SOURCE).new
	@echo "eco1: sources patched in $(ECO1_SOURCE)"

# The patched model's own tests, and the patched bench on the patched RTL
eco1-bench: eco1-source
	$(PYTHON) -B $(ECO1_SOURCE)/model/test_model.py
	signoff run signoff/ccr_top_eco1.toml --only lock,design,bench --out build/signoff/eco1_bench

# The patched top synthesized whole, which sign-off's equivalence compares the ECO top with
eco1-synth: eco1-source
	$(TOP_FLOW) synth BUILD_DIR=$(ECO1_BUILD) RTL_FILES="$(ECO1_RTL)"

# CHANGED LOGIC
# The logic that the change adds, synthesized on its own and written as Tcl for the ECO stage.
ECO1_LOGIC_RTL = $(ECO1_DIR)/restart_done_logic.sv
ECO1_LOGIC_SDC = constraints/restart_done_logic.sdc
ECO1_LOGIC = $(ECO1_RESULT)/logic/restart_done_logic
ECO1_LOGIC_INPUTS = $(ECO1_LOGIC_RTL) $(ECO1_LOGIC_SDC) tools/eco.mk scripts/eco_netlist.py

$(ECO1_RESULT)/stamps/logic.hash: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) flow/scripts/stamp.py $@ $(ECO1_LOGIC_INPUTS)

$(ECO1_LOGIC).tcl: $(ECO1_RESULT)/stamps/logic.hash
	@mkdir -p $(@D)
	@echo "eco1: synthesis of the changed logic"
	@$(call eco_logic_synth,restart_done_logic,$(ECO1_LOGIC_SDC),$(ECO1_LOGIC).v,$(ECO1_LOGIC_RTL)) \
	  > $(ECO1_LOGIC).log 2>&1 || { tail -n 20 $(ECO1_LOGIC).log; exit 1; }
	@$(PYTHON) -B scripts/eco_netlist.py --netlist $(ECO1_LOGIC).v --output $@

eco1-logic: $(ECO1_LOGIC).tcl

# ECO STAGE
# On the rebuilt 1.2 top, which check-release-1-2 has compared with the release.
ECO1_STAGE_INPUTS = $(ECO1_START_DB) $(ECO1_LOGIC).tcl $(ECO1_DIR)/eco.tcl flow/common/open.tcl flow/common/extract_wires.tcl \
                    flow/common/extract.tcl flow/common/eco_nets.tcl flow/common/hold_modes.tcl flow/common/report_stage.tcl \
                    flow/common/check_supply.tcl flow/common/save.tcl flow/ccr_top/route_adjust.tcl flow/ccr_top/scenes.tcl \
                    flow/ccr_top/report_clocks.tcl flow/ccr_top/config.mk flow/common/stages.mk tools/flow.mk \
                    $(CROSSTALK_HOOK_TCL) constraints/ccr_top.sdc constraints/ccr_top_shift.sdc

$(ECO1_RESULT)/stamps/eco.hash: $(ECO1_LOGIC).tcl check-release-1-2 FORCE
	@mkdir -p $(@D)
	@$(PYTHON) flow/scripts/stamp.py $@ $(ECO1_STAGE_INPUTS)

# The stage's product is named by a file of its own, so that the checks, which read the ECO
# database under other settings, never make it.
ECO1_DONE = $(ECO1_RESULT)/stamps/eco.done

$(ECO1_DONE): $(ECO1_RESULT)/stamps/eco.hash
	@mkdir -p $(ECO1_FINAL) $(ECO1_RESULT)/logs $(ECO1_RESULT)/reports
	@echo "eco1: ECO stage on $(ECO1_START_DB)"
	@$(TOP_FLOW) run-tcl TCL=$(ECO1_DIR)/eco.tcl BUILD_DIR=$(ECO1_BUILD) NUM_CORES=$(NUM_CORES) \
	  STAGE_IN_DB=$(ECO1_START_DB) STAGE_OUT=$(ECO1_FINAL)/ccr_top ECO_LOGIC_TCL=$(ECO1_LOGIC).tcl \
	  CLOCK_TREE_BUILT=1 STAGE_NAME=$(ECO1_NAME) > $(ECO1_RESULT)/logs/$(ECO1_NAME).log 2>&1 \
	  || { tail -n 30 $(ECO1_RESULT)/logs/$(ECO1_NAME).log; exit 1; }
	@grep -h "^$(ECO1_NAME): [0-9]\|^$(ECO1_NAME): leaf\|^hold:" $(ECO1_RESULT)/logs/$(ECO1_NAME).log
	@touch $@

# GDS and picture of the ECO top, by the top's own rules on the ECO's database
eco1-gds: $(ECO1_DONE)
	$(TOP_FLOW) gds BUILD_DIR=$(ECO1_BUILD) -o $(ECO1_FINAL)/ccr_top.odb


# PICTURE OF THE CHANGE
# The ECO region from the final GDS, with the added cells outlined, drawn by KLayout.
ECO1_IMAGE = $(ECO1_FINAL)/ccr_top_region.png

$(ECO1_IMAGE): eco1-gds $(ECO1_DIR)/region_image.py
	@$(PYTHON_EXE) -B $(ECO1_DIR)/region_image.py --gds $(ECO1_FINAL)/ccr_top.gds \
	  --lyp $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp --cells $(ECO1_RESULT)/reports/$(ECO1_NAME)_cells.tsv \
	  --top ccr_top --output $@

eco1-image: $(ECO1_IMAGE)

# Copied into doc/img as the other pictures are
eco1-doc-images: $(ECO1_IMAGE)
	@mkdir -p doc/img
	convert $(ECO1_IMAGE) -resize 640x -colors 16 -strip -define png:exclude-chunks=date,time PNG8:doc/img/ccr_top_eco1_region.png
	convert $(ECO1_FINAL)/ccr_top.png -resize 640x -colors 16 -strip -define png:exclude-chunks=date,time PNG8:doc/img/ccr_top_eco1.png

.PHONY: eco1-image eco1-doc-images

# ALL OF THE ECO
eco1: eco1-synth eco1-gds $(ECO1_IMAGE)
