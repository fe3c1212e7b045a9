PYTHON ?= python3
BUILD_DIR ?= build
DESIGN ?= ccr_quadrant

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
export MACRO_LEF_FILES = $(SRAM_LEF)
export MACRO_SLOW_LIB_FILES = $(SRAM_DIR)/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
export MACRO_FAST_LIB_FILES = $(SRAM_DIR)/lib/$(SRAM_MACRO)_fast_1p32V_m55C.lib
SC_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS = $(SRAM_DIR)/gds/$(SRAM_MACRO).gds
TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_TYP_LIB_FILES = $(SRAM_DIR)/lib/$(SRAM_MACRO)_typ_1p20V_25C.lib
export SDC_HELPER_DIR = /opt/signoff
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                       sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_OUT_BUFFER = sg13g2_buf_2
export NUM_CORES

include flow/$(DESIGN)/config.mk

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
ROUTE_DB = $(RESULT)/route/$(DESIGN_NAME).odb
ROUTE_CORES ?= 8
FINAL_DB = $(RESULT)/final/$(DESIGN_NAME).odb
FINAL_GDS = $(RESULT)/final/$(DESIGN_NAME).gds
EQ_DIR = $(realpath $(BUILD_DIR))/$(DESIGN_NAME)/equiv
EQ_NETLIST = $(RESULT)/gplace/$(DESIGN_NAME).v
EQ_CLOCKS ?= '$(CLOCK_PORT)'
EQ_WALL_S ?= 1200

LEVEL_VARS := $(shell sed -n 's/^export \([A-Z_0-9]*\).*/\1/p' flow/$(DESIGN)/config.mk)
FLOW_FILES = flow/flow.mk tools/flow.mk flow/$(DESIGN)/config.mk flow/common/open.tcl flow/common/save.tcl \
             flow/scripts/stamp.py

# A stage is redone only when the content of its inputs or the value of a setting changes.
stamp = @mkdir -p $(STAMPS) && $(PYTHON) flow/scripts/stamp.py $@ $(FLOW_FILES) $(SDC_FILE) $(1) \
        --values $(foreach var,$(LEVEL_VARS),'$(var)=$($(var))')

# $(1): stage script, $(2): stage folder, $(3): inputs
define pnr_stage
	@mkdir -p $(RESULT)/$(2) $(LOGS) $(REPORTS_DIR)
	@echo "$(DESIGN_NAME): $(2)"
	@$(3) STAGE_OUT=$(RESULT)/$(2)/$(DESIGN_NAME) $(PNR_RUN) flow/common/$(1).tcl \
	  > $(LOGS)/$(2).log 2>&1 || { tail -n 30 $(LOGS)/$(2).log; exit 1; }
endef

.PHONY: synth floorplan scan pdn gplace place cts route eco gds views views-place final equiv ci-flow image \
        check-floorplan ci-early doc-image doc-image-final run-tcl FORCE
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
	$(call stamp,$(SYNTH_NETLIST) flow/common/floorplan.tcl flow/common/tracks.tcl flow/scripts/floorplan.py \
	  flow/scripts/pins.py $(MACRO_PLACE_TCL))

$(FLOORPLAN_DB): $(STAMPS)/floorplan.hash
	@mkdir -p $(@D)
	@$(PYTHON) flow/scripts/floorplan.py --netlist $(SYNTH_NETLIST) --output $(@D)/plan.tcl
	@$(PYTHON) flow/scripts/pins.py --netlist $(SYNTH_NETLIST) --output $(@D)/pins.tcl
	$(call pnr_stage,floorplan,floorplan,STAGE_IN_NETLIST=$(SYNTH_NETLIST) FLOORPLAN_PLAN=$(@D)/plan.tcl \
	  PIN_PLACE_TCL=$(@D)/pins.tcl)

# SCAN FLOPS
scan: $(SCAN_DB)

$(STAMPS)/scan.hash: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) flow/common/scan_swap.tcl)

$(SCAN_DB): $(STAMPS)/scan.hash
	$(call pnr_stage,scan_swap,scan,STAGE_IN_DB=$(FLOORPLAN_DB))

# POWER GRID
pdn: $(PDN_DB)

$(STAMPS)/pdn.hash: $(SCAN_DB) FORCE
	$(call stamp,$(SCAN_DB) flow/common/pdn.tcl flow/common/check_supply.tcl $(PDN_TCL))

$(PDN_DB): $(STAMPS)/pdn.hash
	$(call pnr_stage,pdn,pdn,STAGE_IN_DB=$(SCAN_DB))

# GLOBAL PLACEMENT AND SCAN CHAINS
gplace: $(GPLACE_DB)

$(STAMPS)/gplace.hash: $(PDN_DB) FORCE
	$(call stamp,$(PDN_DB) flow/common/global_place.tcl flow/common/scan_stitch.tcl flow/common/checks.tcl \
	  flow/common/check_supply.tcl flow/common/route_adjust.tcl flow/scripts/check_reports.py)

$(GPLACE_DB): $(STAMPS)/gplace.hash
	$(call pnr_stage,global_place,gplace,STAGE_IN_DB=$(PDN_DB))
	@$(PYTHON) flow/scripts/check_reports.py --log $(LOGS)/gplace.log --reports $(REPORTS_DIR)

# DETAILED PLACEMENT WITH REPAIR
place: $(PLACE_DB)

$(STAMPS)/place.hash: $(GPLACE_DB) FORCE
	$(call stamp,$(GPLACE_DB) flow/common/place.tcl flow/common/tie_share.tcl flow/common/check_supply.tcl \
	  flow/common/route_adjust.tcl)

$(PLACE_DB): $(STAMPS)/place.hash
	$(call pnr_stage,place,place,STAGE_IN_DB=$(GPLACE_DB))
	@$(PYTHON) flow/scripts/summary.py --result $(RESULT) --design $(DESIGN_NAME) | tee $(REPORTS_DIR)/summary.csv

# CLOCK TREE WITH TIMING REPAIR
cts: $(CTS_DB)

$(STAMPS)/cts.hash: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) flow/common/cts.tcl flow/common/hold_modes.tcl $(HOLD_MODE_SDC_FILES) \
	  flow/common/report_stage.tcl flow/common/check_supply.tcl flow/common/route_adjust.tcl \
	  flow/scripts/summary.py)

$(CTS_DB): $(STAMPS)/cts.hash
	$(call pnr_stage,cts,cts,STAGE_IN_DB=$(PLACE_DB) STAGE_NAME=cts)
	@$(PYTHON) flow/scripts/summary.py --result $(RESULT) --design $(DESIGN_NAME) --stage cts \
	  | tee $(REPORTS_DIR)/cts_summary.csv

# ROUTING
# Detailed routing is the one step that gets ROUTE_CORES threads.
route: $(ROUTE_DB)

$(STAMPS)/route.hash: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) flow/common/route.tcl flow/common/hold_modes.tcl $(HOLD_MODE_SDC_FILES) \
	  flow/common/report_stage.tcl flow/common/check_supply.tcl flow/common/route_adjust.tcl \
	  flow/scripts/summary.py flow/scripts/drc_count.py)

$(ROUTE_DB): override NUM_CORES = $(ROUTE_CORES)
$(ROUTE_DB): $(STAMPS)/route.hash
	$(call pnr_stage,route,route,STAGE_IN_DB=$(CTS_DB) STAGE_NAME=route CLOCK_TREE_BUILT=1)
	@$(PYTHON) flow/scripts/drc_count.py --report $(REPORTS_DIR)/route_drc.rpt --log $(LOGS)/route.log \
	  > $(REPORTS_DIR)/route_drc_count.rpt
	@$(PYTHON) flow/scripts/summary.py --result $(RESULT) --design $(DESIGN_NAME) --stage route --routed \
	  | tee $(REPORTS_DIR)/route_summary.csv

# ECO ON THE ROUTED DATABASE
# The last violations are repaired on extracted wires and routed again incrementally, which
# gives the final database.
eco: $(FINAL_DB)

$(STAMPS)/eco.hash: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) flow/common/eco.tcl flow/common/eco_nets.tcl flow/common/hold_modes.tcl $(HOLD_MODE_SDC_FILES) \
	  flow/common/report_stage.tcl flow/common/check_supply.tcl flow/common/route_adjust.tcl \
	  flow/scripts/summary.py flow/scripts/drc_count.py)

$(FINAL_DB): override NUM_CORES = $(ROUTE_CORES)
$(FINAL_DB): $(STAMPS)/eco.hash
	$(call pnr_stage,eco,final,STAGE_IN_DB=$(ROUTE_DB) STAGE_NAME=eco CLOCK_TREE_BUILT=1)
	@$(PYTHON) flow/scripts/drc_count.py --report $(REPORTS_DIR)/eco_drc.rpt --log $(LOGS)/final.log \
	  > $(REPORTS_DIR)/eco_drc_count.rpt
	@$(PYTHON) flow/scripts/summary.py --result $(RESULT) --design $(DESIGN_NAME) --stage eco --routed \
	  --incremental --log $(LOGS)/final.log | tee $(REPORTS_DIR)/eco_summary.csv

# GDS
# KLayout streams the final DEF with the platform's layer map and takes every cell from the
# kit's layouts. The picture for the README is drawn from the same DEF.
FINAL_IMAGE = $(RESULT)/final/$(DESIGN_NAME).png

gds: $(FINAL_GDS) $(FINAL_IMAGE)

$(STAMPS)/gds.hash: $(FINAL_DB) FORCE
	$(call stamp,$(RESULT)/final/$(DESIGN_NAME).def flow/scripts/gds_merge.py)

$(FINAL_GDS): $(STAMPS)/gds.hash
	@echo "$(DESIGN_NAME): gds"
	@$(PYTHON_EXE) -B flow/scripts/gds_merge.py --def $(RESULT)/final/$(DESIGN_NAME).def \
	  --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES) --gds $(SC_GDS) $(SRAM_GDS) \
	  --top $(DESIGN_NAME) --output $@ > $(LOGS)/gds.log 2>&1 || { tail -n 20 $(LOGS)/gds.log; exit 1; }
	@tail -n 1 $(LOGS)/gds.log

$(FINAL_IMAGE): $(FINAL_GDS) flow/common/image.tcl
	@QT_QPA_PLATFORM=offscreen STAGE_DEF=$(RESULT)/final/$(DESIGN_NAME).def IMAGE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/common/image.tcl > $(LOGS)/final_image.log 2>&1 \
	  || { tail -n 30 $(LOGS)/final_image.log; exit 1; }

# The flow draws the picture under build/ only. make doc-images copies it into doc/img, cut to
# 640 pixels and 16 colours and without time stamps, so that a rebuild gives the same bytes.
doc-image-final: $(FINAL_IMAGE)
	@mkdir -p doc/img
	convert $< -resize 640x -colors 16 -strip -define png:exclude-chunks=date,time \
	  PNG8:doc/img/$(DESIGN_NAME).png

# TIMING AND LEF VIEWS
# The views come from the final database, or from the placed one for the top's early runs
# (make views-place). Both write the same files, and source.txt names the database.
VIEWS_DIR = $(RESULT)/views
VIEW_SOURCE ?= final
VIEW_DB = $(RESULT)/$(VIEW_SOURCE)/$(DESIGN_NAME).odb
VIEW_LEF = $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEW_SPEF = $(if $(filter place,$(VIEW_SOURCE)),,VIEW_SPEF=$(RESULT)/$(VIEW_SOURCE)/$(DESIGN_NAME).spef)
slow_VIEW_LIBS = $(SLOW_LIB_FILES) $(MACRO_SLOW_LIB_FILES)
typ_VIEW_LIBS = $(TYP_LIB_FILES) $(MACRO_TYP_LIB_FILES)
fast_VIEW_LIBS = $(FAST_LIB_FILES) $(MACRO_FAST_LIB_FILES)

# $(1): corner, $(2): more settings
define view_corner
	@env VIEW_CORNER=$(1) VIEW_LIB_FILES="$($(1)_VIEW_LIBS)" STAGE_IN_DB=$(VIEW_DB) VIEWS_DIR=$(VIEWS_DIR) \
	  VIEW_SDC=$(VIEWS_DIR)/$(DESIGN_NAME).sdc $(VIEW_SPEF) $(2) $(PNR_RUN) flow/common/views.tcl \
	  > $(LOGS)/views_$(1).log 2>&1 || { tail -n 30 $(LOGS)/views_$(1).log; exit 1; }
	@printf '$(1) view: clock tree path from %s ns\n' \
	  "$$(grep -A3 max_clock_tree_path $(VIEWS_DIR)/$(DESIGN_NAME)_$(1).lib | sed -n 's/.*values("\([0-9.]*\)[",].*/\1/p')"
endef

views: $(VIEW_LEF)

views-place:
	@$(MAKE) --no-print-directory -f tools/flow.mk -f flow/flow.mk DESIGN=$(DESIGN) VIEW_SOURCE=place views

$(STAMPS)/views.hash: $(VIEW_DB) FORCE
	$(call stamp,$(VIEW_DB) flow/common/views.tcl)

# Each corner is written in a session of its own. set_driving_cell is left out of the views'
# SDC, because the timing model would count the port's driver into every arc.
$(VIEW_LEF): $(STAMPS)/views.hash
	@mkdir -p $(VIEWS_DIR) $(LOGS)
	@echo "$(DESIGN_NAME): views from $(VIEW_DB)"
	@sed '/set_driving_cell/d' $(SDC_FILE) > $(VIEWS_DIR)/$(DESIGN_NAME).sdc
	$(call view_corner,slow,VIEW_LEF=$(VIEW_LEF).tmp)
	$(call view_corner,typ)
	$(call view_corner,fast)
	@mv $(VIEW_LEF).tmp $@
	@echo "$(VIEW_DB)" > $(VIEWS_DIR)/source.txt

# HAND-OFF
final: gds views

# PICTURES
# The router writes no picture, so the placed DEF is drawn by OpenROAD.
IMAGE = $(RESULT)/place/$(DESIGN_NAME).png
IMAGE_WIDTH ?= 900

image: $(IMAGE)

$(IMAGE): $(PLACE_DB) flow/common/image.tcl flow/scripts/congestion_map.py
	@QT_QPA_PLATFORM=offscreen STAGE_DEF=$(RESULT)/place/$(DESIGN_NAME).def IMAGE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/common/image.tcl > $(LOGS)/image.log 2>&1 \
	  || { tail -n 30 $(LOGS)/image.log; exit 1; }
	@$(PYTHON) flow/scripts/congestion_map.py --def $(RESULT)/place/$(DESIGN_NAME).def --lef $(SRAM_LEF) \
	  --report $(REPORTS_DIR)/congestion.rpt --output $(RESULT)/place/$(DESIGN_NAME)_congestion.png

# The copy in doc/img is cut to 640 pixels and 16 colours to keep the repository small.
doc-image: $(IMAGE)
	@mkdir -p doc/img
	convert $(IMAGE) -resize 640x -colors 16 -strip -define png:exclude-chunks=date,time \
	  PNG8:doc/img/$(DESIGN_NAME)_place.png

# EQUIVALENCE OF THE PLACED NETLIST
equiv: $(RESULT)/equiv/pass

$(STAMPS)/equiv.hash: $(GPLACE_DB) FORCE
	$(call stamp,$(EQ_NETLIST) $(RTL_FILES) $(EQ_TOOL_FILES) flow/scripts/remove_port.py)

$(RESULT)/equiv/pass: $(STAMPS)/equiv.hash
	@echo "$(DESIGN_NAME): equivalence of the placed netlist"
	$(equiv_run)
	@touch $@

# CONTINUOUS INTEGRATION
ci-flow: gplace equiv check-floorplan ci-early

ci-early: $(GPLACE_DB)
	signoff run signoff/$(DESIGN_NAME).toml --early $(RESULT)/gplace/$(DESIGN_NAME).def

check-floorplan: $(GPLACE_DB)
	$(PYTHON) scripts/check_floorplan.py --def $(RESULT)/gplace/$(DESIGN_NAME).def \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES) --settings flow/flow.mk flow/$(DESIGN)/config.mk

# A script of your own in the flow's setting, such as: make run-tcl TCL=x.tcl STAGE_IN_DB=$(PLACE_DB)
run-tcl:
	$(PNR_RUN) $(TCL)
