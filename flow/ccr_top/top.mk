PYTHON ?= python3
BUILD_DIR ?= build

.DELETE_ON_ERROR:

# PLATFORM
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_MACRO = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_LEF = $(SRAM_DIR)/lef/$(SRAM_MACRO).lef
export SDC_HELPER_DIR = /opt/signoff
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                       sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SYNC_FIRST_STAGE = *.meta*
export NUM_CORES

include flow/ccr_top/config.mk
include tools/flow.mk

export MACRO_LEF_FILES = $(QUADRANT_LEF) $(SRAM_LEF)
export MACRO_SLOW_LIB_FILES = $(QUADRANT_SLOW_LIB) $(SRAM_DIR)/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
export MACRO_FAST_LIB_FILES = $(QUADRANT_FAST_LIB) $(SRAM_DIR)/lib/$(SRAM_MACRO)_fast_1p32V_m55C.lib

# FILES
RESULT = $(BUILD_DIR)/$(DESIGN_NAME)
STAMPS = $(RESULT)/stamps
LOGS = $(RESULT)/logs
export REPORTS_DIR = $(RESULT)/reports
export SYNTH_DIR = $(RESULT)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
FLOORPLAN_DB = $(RESULT)/floorplan/$(DESIGN_NAME).odb
SCAN_DB = $(RESULT)/scan/$(DESIGN_NAME).odb
PDN_DB = $(RESULT)/pdn/$(DESIGN_NAME).odb
GPLACE_DB = $(RESULT)/gplace/$(DESIGN_NAME).odb
PLACE_DB = $(RESULT)/place/$(DESIGN_NAME).odb
CTS_DB = $(RESULT)/cts/$(DESIGN_NAME).odb
GROUTE_DB = $(RESULT)/groute/$(DESIGN_NAME).odb
ROUTE_DB = $(RESULT)/route/$(DESIGN_NAME).odb
FINAL_DB = $(RESULT)/final/$(DESIGN_NAME).odb
FINAL_GDS = $(RESULT)/final/$(DESIGN_NAME).gds
ROUTE_CORES ?= 8
SC_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS = $(SRAM_DIR)/gds/$(SRAM_MACRO).gds
QUADRANT_VIEW_FILES = $(QUADRANT_LEF) $(QUADRANT_SLOW_LIB) $(QUADRANT_FAST_LIB)

LEVEL_VARS := $(shell sed -n 's/^export \([A-Z_0-9]*\).*/\1/p' flow/ccr_top/config.mk)
FLOW_FILES = flow/ccr_top/top.mk tools/flow.mk flow/ccr_top/config.mk flow/common/open.tcl flow/common/save.tcl \
             flow/scripts/stamp.py $(QUADRANT_VIEW_FILES)

# A stage is redone only when the content of its inputs or the value of a setting changes.
stamp = @mkdir -p $(STAMPS) && $(PYTHON) flow/scripts/stamp.py $@ $(FLOW_FILES) $(SDC_FILE) $(1) \
        --values $(foreach var,$(LEVEL_VARS),'$(var)=$($(var))')

# $(1): stage script, $(2): stage folder, $(3): inputs
define pnr_stage
	@mkdir -p $(RESULT)/$(2) $(LOGS) $(REPORTS_DIR)
	@echo "$(DESIGN_NAME): $(2)"
	@$(3) STAGE_OUT=$(RESULT)/$(2)/$(DESIGN_NAME) $(PNR_RUN) $(1) \
	  > $(LOGS)/$(2).log 2>&1 || { tail -n 30 $(LOGS)/$(2).log; exit 1; }
endef

.PHONY: synth floorplan scan pdn gplace place cts groute route eco gds image doc-image-final run-tcl FORCE
FORCE:

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.hash: FORCE
	$(call stamp,tools/synth.tcl $(RTL_FILES))

$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	@echo "$(DESIGN_NAME): synthesis"
	@rm -rf $(SYNTH_DIR)/stages
	@$(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 || { tail -n 30 $(LOGS)/synth.log; exit 1; }
	@grep -h "^cells\|^area\|^worst" $(SYNTH_DIR)/results.rpt

# FLOORPLAN
floorplan: $(FLOORPLAN_DB)

$(STAMPS)/floorplan.hash: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) flow/ccr_top/floorplan.tcl flow/common/tracks.tcl flow/ccr_top/floorplan.py \
	  flow/ccr_top/pins.py flow/ccr_top/netlist.py flow/ccr_top/macros.tcl)

$(FLOORPLAN_DB): $(STAMPS)/floorplan.hash
	@mkdir -p $(@D)
	@$(PYTHON) flow/ccr_top/floorplan.py --netlist $(SYNTH_NETLIST) --output $(@D)/plan.tcl
	@$(PYTHON) flow/ccr_top/pins.py --netlist $(SYNTH_NETLIST) --output $(@D)/pins.tcl
	$(call pnr_stage,flow/ccr_top/floorplan.tcl,floorplan,STAGE_IN_NETLIST=$(SYNTH_NETLIST) \
	  FLOORPLAN_PLAN=$(@D)/plan.tcl PIN_PLACE_TCL=$(@D)/pins.tcl)

# SCAN FLOPS
scan: $(SCAN_DB)

$(STAMPS)/scan.hash: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) flow/ccr_top/scan_swap.tcl)

$(SCAN_DB): $(STAMPS)/scan.hash
	$(call pnr_stage,flow/ccr_top/scan_swap.tcl,scan,STAGE_IN_DB=$(FLOORPLAN_DB))

# POWER GRID
pdn: $(PDN_DB)

$(STAMPS)/pdn.hash: $(SCAN_DB) FORCE
	$(call stamp,$(SCAN_DB) flow/common/pdn.tcl flow/common/check_supply.tcl $(PDN_TCL))

$(PDN_DB): $(STAMPS)/pdn.hash
	$(call pnr_stage,flow/common/pdn.tcl,pdn,STAGE_IN_DB=$(SCAN_DB))
	@$(PYTHON) flow/scripts/check_tm2.py --def $(RESULT)/pdn/$(DESIGN_NAME).def --lef $(SC_LEF) $(MACRO_LEF_FILES) \
	  --report $(REPORTS_DIR)/tm2_spacing.rpt
	@$(PYTHON) flow/scripts/check_channels.py --def $(RESULT)/pdn/$(DESIGN_NAME).def

# GLOBAL PLACEMENT AND SCAN CHAINS
gplace: $(GPLACE_DB)

$(STAMPS)/gplace.hash: $(PDN_DB) FORCE
	$(call stamp,$(PDN_DB) flow/ccr_top/global_place.tcl flow/ccr_top/scan_stitch.tcl flow/common/checks.tcl \
	  flow/common/check_supply.tcl flow/ccr_top/route_adjust.tcl flow/scripts/check_reports.py)

$(GPLACE_DB): $(STAMPS)/gplace.hash
	$(call pnr_stage,flow/ccr_top/global_place.tcl,gplace,STAGE_IN_DB=$(PDN_DB))
	@$(PYTHON) flow/scripts/check_reports.py --log $(LOGS)/gplace.log --reports $(REPORTS_DIR)

# DETAILED PLACEMENT WITH REPAIR
place: $(PLACE_DB)

$(STAMPS)/place.hash: $(GPLACE_DB) FORCE
	$(call stamp,$(GPLACE_DB) flow/ccr_top/place.tcl flow/common/tie_share.tcl flow/common/check_supply.tcl \
	  flow/ccr_top/route_adjust.tcl)

$(PLACE_DB): $(STAMPS)/place.hash
	$(call pnr_stage,flow/ccr_top/place.tcl,place,STAGE_IN_DB=$(GPLACE_DB))

# CLOCK TREE WITH TIMING REPAIR
cts: $(CTS_DB)

$(STAMPS)/cts.hash: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) flow/ccr_top/cts.tcl flow/ccr_top/clock_trunk.tcl flow/ccr_top/clock_balance.tcl \
	  flow/ccr_top/report_clocks.tcl flow/common/report_stage.tcl flow/common/hold_modes.tcl $(HOLD_MODE_SDC_FILES) \
	  flow/common/check_supply.tcl flow/ccr_top/route_adjust.tcl flow/scripts/summary.py)

$(CTS_DB): $(STAMPS)/cts.hash
	$(call pnr_stage,flow/ccr_top/cts.tcl,cts,STAGE_IN_DB=$(PLACE_DB) STAGE_NAME=cts)
	@grep -h "^balance\|^quadrant leaves\|^clock trunk" $(LOGS)/cts.log
	@$(PYTHON) flow/scripts/summary.py --result $(RESULT) --design $(DESIGN_NAME) --stage cts \
	  | tee $(REPORTS_DIR)/cts_summary.csv

# GLOBAL ROUTE WITH REPAIR AND ANTENNA CELLS
# The overflow is printed at the end, to be read before detailed routing is started.
groute: $(GROUTE_DB)

$(STAMPS)/groute.hash: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) flow/ccr_top/groute.tcl flow/ccr_top/quadrant_antennas.tcl flow/common/hold_modes.tcl \
	  $(HOLD_MODE_SDC_FILES) flow/common/report_stage.tcl flow/ccr_top/report_clocks.tcl flow/common/check_supply.tcl \
	  flow/ccr_top/route_adjust.tcl flow/scripts/summary.py)

$(GROUTE_DB): $(STAMPS)/groute.hash
	$(call pnr_stage,flow/ccr_top/groute.tcl,groute,STAGE_IN_DB=$(CTS_DB) STAGE_NAME=groute CLOCK_TREE_BUILT=1)
	@grep -h "^quadrant antennas" $(LOGS)/groute.log
	@$(PYTHON) flow/scripts/summary.py --result $(RESULT) --design $(DESIGN_NAME) --stage groute \
	  | tee $(REPORTS_DIR)/groute_summary.csv
	@sed -n 's|^Total .*/ *\([0-9][0-9]*\)$$|global route overflow: \1 tracks|p' $(LOGS)/groute.log | tail -n 1

# DETAILED ROUTING
# Detailed routing is the one step that gets ROUTE_CORES threads.
route: $(ROUTE_DB)

$(STAMPS)/route.hash: $(GROUTE_DB) FORCE
	$(call stamp,$(GROUTE_DB) flow/ccr_top/route.tcl flow/ccr_top/scenes.tcl flow/common/report_stage.tcl flow/ccr_top/report_clocks.tcl \
	  flow/common/hold_modes.tcl $(HOLD_MODE_SDC_FILES) flow/common/check_supply.tcl flow/ccr_top/route_adjust.tcl \
	  flow/scripts/summary.py flow/scripts/drc_count.py)

$(ROUTE_DB): override NUM_CORES = $(ROUTE_CORES)
$(ROUTE_DB): $(STAMPS)/route.hash
	$(call pnr_stage,flow/ccr_top/route.tcl,route,STAGE_IN_DB=$(GROUTE_DB) STAGE_NAME=route CLOCK_TREE_BUILT=1)
	@$(PYTHON) flow/scripts/drc_count.py --report $(REPORTS_DIR)/route_drc.rpt --log $(LOGS)/route.log \
	  > $(REPORTS_DIR)/route_drc_count.rpt
	@$(PYTHON) flow/scripts/summary.py --result $(RESULT) --design $(DESIGN_NAME) --stage route --routed \
	  | tee $(REPORTS_DIR)/route_summary.csv

# ECO ON THE ROUTED DATABASE
# The last violations are repaired on extracted wires and routed again incrementally, which
# gives the final database.
eco: $(FINAL_DB)

$(STAMPS)/eco.hash: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) flow/ccr_top/eco.tcl flow/common/eco_nets.tcl flow/ccr_top/scenes.tcl flow/common/hold_modes.tcl $(HOLD_MODE_SDC_FILES) \
	  flow/common/report_stage.tcl flow/ccr_top/report_clocks.tcl flow/common/check_supply.tcl \
	  flow/ccr_top/route_adjust.tcl flow/scripts/summary.py flow/scripts/drc_count.py)

$(FINAL_DB): override NUM_CORES = $(ROUTE_CORES)
$(FINAL_DB): $(STAMPS)/eco.hash
	$(call pnr_stage,flow/ccr_top/eco.tcl,final,STAGE_IN_DB=$(ROUTE_DB) STAGE_NAME=eco CLOCK_TREE_BUILT=1)
	@$(PYTHON) flow/scripts/drc_count.py --report $(REPORTS_DIR)/eco_drc.rpt --log $(LOGS)/final.log \
	  > $(REPORTS_DIR)/eco_drc_count.rpt
	@$(PYTHON) flow/scripts/summary.py --result $(RESULT) --design $(DESIGN_NAME) --stage eco --routed \
	  --incremental --log $(LOGS)/final.log | tee $(REPORTS_DIR)/eco_summary.csv

# GDS
# KLayout streams the final DEF and takes every cell from its layout: the kit's cells and
# SRAM, and the quadrant's own GDS.
QUADRANT_GDS ?= build/ccr_quadrant/final/ccr_quadrant.gds
FINAL_IMAGE = $(RESULT)/final/$(DESIGN_NAME).png

gds: $(FINAL_GDS) $(FINAL_IMAGE)

$(STAMPS)/gds.hash: $(FINAL_DB) FORCE
	$(call stamp,$(RESULT)/final/$(DESIGN_NAME).def flow/scripts/gds_merge.py $(QUADRANT_GDS))

$(FINAL_GDS): $(STAMPS)/gds.hash
	@echo "$(DESIGN_NAME): gds"
	@$(PYTHON_EXE) -B flow/scripts/gds_merge.py --def $(RESULT)/final/$(DESIGN_NAME).def \
	  --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES) --gds $(SC_GDS) $(SRAM_GDS) $(QUADRANT_GDS) \
	  --top $(DESIGN_NAME) --output $@ > $(LOGS)/gds.log 2>&1 || { tail -n 20 $(LOGS)/gds.log; exit 1; }
	@tail -n 1 $(LOGS)/gds.log

$(FINAL_IMAGE): $(FINAL_GDS) flow/ccr_top/final_image.tcl
	@QT_QPA_PLATFORM=offscreen STAGE_DEF=$(RESULT)/final/$(DESIGN_NAME).def IMAGE=$@ \
	  openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/ccr_top/final_image.tcl \
	  > $(LOGS)/final_image.log 2>&1 || { tail -n 30 $(LOGS)/final_image.log; exit 1; }

# The flow draws the picture under build/ only. make doc-images copies it into doc/img, cut to
# 640 pixels and 16 colours and without time stamps, so that a rebuild gives the same bytes.
doc-image-final: $(FINAL_IMAGE)
	@mkdir -p doc/img
	convert $< -resize 640x -colors 16 -strip -define png:exclude-chunks=date,time \
	  PNG8:doc/img/$(DESIGN_NAME).png

# PICTURE
IMAGE = $(RESULT)/place/$(DESIGN_NAME).png

image: $(IMAGE)

$(IMAGE): $(PLACE_DB) flow/ccr_top/image.tcl
	@QT_QPA_PLATFORM=offscreen STAGE_DEF=$(RESULT)/place/$(DESIGN_NAME).def IMAGE=$@ \
	  openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/ccr_top/image.tcl > $(LOGS)/image.log 2>&1 \
	  || { tail -n 30 $(LOGS)/image.log; exit 1; }

# A script of your own in the flow's setting, such as: make run-tcl TCL=x.tcl STAGE_IN_DB=$(PLACE_DB)
run-tcl:
	$(PNR_RUN) $(TCL)
