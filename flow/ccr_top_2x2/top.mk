# RELEASE 1.6: THE DERIVATIVE IN A 2X2 OUTLINE
# The top's stages with the derivative's floorplan, pin, power grid and clock trunk scripts. Its
# build folder is build/2x2, so that release 1.4's top in build/ccr_top is never touched.
DESIGN = ccr_top_2x2
LEVEL_MAKEFILE = flow/ccr_top_2x2/top.mk
BUILD_DIR ?= build/2x2

# PATCHED SOURCES
# Release 1.7's sources, which make crossings-source writes, in the order of the design file.
PATCHED_RTL_FILES := $(addprefix build/eco/reset_crossings/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# QUADRANT
QUADRANT_VIEW_FILES = $(QUADRANT_LEF) $(QUADRANT_SLOW_LIB) $(QUADRANT_FAST_LIB)
QUADRANT_GDS ?= build/ccr_quadrant/final/ccr_quadrant.gds

# MACROS
export MACRO_LEF_FILES = $(QUADRANT_LEF) $(SRAM_LEF)
export MACRO_SLOW_LIB_FILES = $(QUADRANT_SLOW_LIB) $(SRAM_SLOW_LIB)
export MACRO_FAST_LIB_FILES = $(QUADRANT_FAST_LIB) $(SRAM_FAST_LIB)

# SCAN
export SYNC_FIRST_STAGE = *.meta*

# STAGES
# The derivative's own scripts are the floorplan, pins, macros, power grid and clock trunk. Its
# other stage scripts source release 1.4's top's, which are all in each stage's stamp.
STAGE_SCRIPT_DIR = flow/ccr_top_2x2
PLAN_SCRIPT = flow/ccr_top_2x2/floorplan.py
PIN_SCRIPT = flow/ccr_top_2x2/pins.py
FLOORPLAN_INPUTS = flow/ccr_top/netlist.py flow/ccr_top_2x2/macros.tcl
CTS_INPUTS = flow/ccr_top_2x2/clock_trunk.tcl flow/ccr_top/clock_drivers.tcl flow/ccr_top/clock_balance.tcl flow/ccr_top/report_clocks.tcl
GROUTE_DB = $(RESULT)/groute/$(DESIGN_NAME).odb
ROUTE_IN_DB = $(GROUTE_DB)
ROUTE_INPUTS = flow/ccr_top/scenes.tcl flow/ccr_top/report_clocks.tcl
ECO_INPUTS = $(ROUTE_INPUTS)
GDS_INPUTS = $(QUADRANT_GDS)
FINAL_IMAGE_SCRIPT = flow/ccr_top/final_image.tcl

include flow/common/stages.mk
include tools/flow.mk

FLOW_FILES += $(QUADRANT_VIEW_FILES) $(sort $(wildcard flow/ccr_top/*.tcl)) $(PATCHED_RTL_FILES)

.PHONY: groute

# SPARE PICTURE
SPARE_IMAGE_WIDTH = 2000
SPARE_DOC_CROP = 1000x800+0+0
SPARE_DOC_WIDTH = 1000

# POWER GRID CHECKS
define after_pdn
	@$(PYTHON) flow/scripts/check_tm2.py --def $(RESULT)/pdn/$(DESIGN_NAME).def --lef $(SC_LEF) $(MACRO_LEF_FILES) \
	  --report $(REPORTS_DIR)/tm2_spacing.rpt
	@$(PYTHON) flow/scripts/check_channels.py --def $(RESULT)/pdn/$(DESIGN_NAME).def
endef

# CLOCK TREE BALANCE
define after_cts
	@grep -h "^balance\|^quadrant leaves\|^clock trunk\|^tree drivers" $(LOGS)/cts.log
endef

# GLOBAL ROUTE WITH REPAIR AND ANTENNA CELLS
groute: $(GROUTE_DB)

$(STAMPS)/groute.hash: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) flow/ccr_top/groute.tcl flow/ccr_top/quadrant_antennas.tcl flow/common/spare_protect.tcl $(CROSSTALK_HOOK_TCL) flow/common/hold_modes.tcl \
	  $(HOLD_MODE_SDC_FILES) flow/common/report_stage.tcl flow/ccr_top/report_clocks.tcl flow/common/check_supply.tcl \
	  flow/ccr_top/route_adjust.tcl flow/scripts/summary.py)

$(GROUTE_DB): $(STAMPS)/groute.hash
	$(call pnr_stage,flow/ccr_top/groute.tcl,groute,STAGE_IN_DB=$(CTS_DB) STAGE_NAME=groute CLOCK_TREE_BUILT=1)
	@grep -h "^quadrant antennas" $(LOGS)/groute.log
	@$(PYTHON) flow/scripts/summary.py --result $(RESULT) --design $(DESIGN_NAME) --stage groute \
	  | tee $(REPORTS_DIR)/groute_summary.csv
	@sed -n 's|^Total .*/ *\([0-9][0-9]*\)$$|global route overflow: \1 tracks|p' $(LOGS)/groute.log | tail -n 1

# PICTURES
# The final layout and the placement's density, copied into doc/img under the derivative's own
# names, cut to 16 colours and without time stamps as the other pictures are.
doc-image-2x2: $(FINAL_IMAGE) $(IMAGE)
	@mkdir -p doc/img
	convert $(FINAL_IMAGE) -resize 800x -colors 16 -strip -define png:exclude-chunks=date,time PNG8:doc/img/ccr_top_2x2.png
	convert $(IMAGE) -resize 640x -colors 16 -strip -define png:exclude-chunks=date,time PNG8:doc/img/ccr_top_2x2_place.png

.PHONY: doc-image-2x2
