DESIGN = ccr_top
LEVEL_MAKEFILE = flow/ccr_top/top.mk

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
STAGE_SCRIPT_DIR = flow/ccr_top
PLAN_SCRIPT = flow/ccr_top/floorplan.py
PIN_SCRIPT = flow/ccr_top/pins.py
FLOORPLAN_INPUTS = flow/ccr_top/netlist.py flow/ccr_top/macros.tcl
CTS_INPUTS = flow/ccr_top/clock_trunk.tcl flow/ccr_top/clock_drivers.tcl flow/ccr_top/clock_balance.tcl flow/ccr_top/report_clocks.tcl
GROUTE_DB = $(RESULT)/groute/$(DESIGN_NAME).odb
ROUTE_IN_DB = $(GROUTE_DB)
ROUTE_INPUTS = flow/ccr_top/scenes.tcl flow/ccr_top/report_clocks.tcl
ECO_INPUTS = $(ROUTE_INPUTS)
GDS_INPUTS = $(QUADRANT_GDS)
FINAL_IMAGE_SCRIPT = flow/ccr_top/final_image.tcl

include flow/common/stages.mk
include tools/flow.mk

FLOW_FILES += $(QUADRANT_VIEW_FILES) $(PATCHED_RTL_FILES)

.PHONY: groute

# SPARE PICTURE
# The middle half of the south strip, where the logic and the congested region lie
SPARE_IMAGE_WIDTH = 4000
SPARE_DOC_CROP = 2000x250+1000+664
SPARE_DOC_WIDTH = 1600

# POWER GRID CHECKS
define after_pdn
	@$(PYTHON) flow/scripts/check_tm2.py --def $(RESULT)/pdn/$(DESIGN_NAME).def --lef $(SC_LEF) $(MACRO_LEF_FILES) \
	  --report $(REPORTS_DIR)/tm2_spacing.rpt
	@$(PYTHON) flow/scripts/check_channels.py --def $(RESULT)/pdn/$(DESIGN_NAME).def
endef

# CLOCK TREE BALANCE
define after_cts
	@grep -h "^balance\|^quadrant leaves\|^clock trunk\|^sram clock\|^tree drivers\|^useful skew" $(LOGS)/cts.log
endef

# GLOBAL ROUTE WITH REPAIR AND ANTENNA CELLS
# The overflow is printed at the end, to be read before detailed routing is started.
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
