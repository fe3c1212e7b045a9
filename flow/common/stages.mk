PYTHON ?= python3
BUILD_DIR ?= build

.DELETE_ON_ERROR:

# PLATFORM
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SC_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# Capacitance of the slow and fast corners against the extraction, as sign-off times them
export SPEF_CAP_SCALE = slow 1.12 fast 0.88

# SRAM
export SRAM_MACRO = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_LEF = $(SRAM_DIR)/lef/$(SRAM_MACRO).lef
SRAM_SLOW_LIB = $(SRAM_DIR)/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
SRAM_TYP_LIB = $(SRAM_DIR)/lib/$(SRAM_MACRO)_typ_1p20V_25C.lib
SRAM_FAST_LIB = $(SRAM_DIR)/lib/$(SRAM_MACRO)_fast_1p32V_m55C.lib
SRAM_GDS = $(SRAM_DIR)/gds/$(SRAM_MACRO).gds

# CONSTRAINTS AND SCAN
export SDC_HELPER_DIR = /opt/signoff
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                       sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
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

# STAMPS
LEVEL_VARS := $(shell sed -n 's/^export \([A-Z_0-9]*\).*/\1/p' flow/$(DESIGN)/config.mk)
FLOW_FILES = $(LEVEL_MAKEFILE) flow/common/stages.mk tools/flow.mk flow/$(DESIGN)/config.mk flow/common/open.tcl \
             flow/common/save.tcl flow/scripts/stamp.py $(TOOL_HOOK_FILES)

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

# A level sets STAGE_SCRIPT_DIR, ROUTE_IN_DB, FINAL_IMAGE_SCRIPT and IMAGE_INPUTS before it
# includes this file, because they name prerequisites, which make expands as it reads the rules.
# It adds its own files to a stage's stamp in FLOORPLAN_INPUTS, CTS_INPUTS, ROUTE_INPUTS,
# ECO_INPUTS and GDS_INPUTS, and runs its own checks after a session in after_pdn, after_place,
# after_cts and after_image.

.PHONY: synth floorplan scan pdn gplace place cts route eco gds image doc-image-final doc-image-spares run-tcl FORCE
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
	$(call stamp,$(SYNTH_NETLIST) $(STAGE_SCRIPT_DIR)/floorplan.tcl flow/common/tracks.tcl $(PLAN_SCRIPT) \
	  $(PIN_SCRIPT) $(FLOORPLAN_INPUTS))

$(FLOORPLAN_DB): $(STAMPS)/floorplan.hash
	@mkdir -p $(@D)
	@$(PYTHON) $(PLAN_SCRIPT) --netlist $(SYNTH_NETLIST) --output $(@D)/plan.tcl
	@$(PYTHON) $(PIN_SCRIPT) --netlist $(SYNTH_NETLIST) --output $(@D)/pins.tcl
	$(call pnr_stage,$(STAGE_SCRIPT_DIR)/floorplan.tcl,floorplan,STAGE_IN_NETLIST=$(SYNTH_NETLIST) \
	  FLOORPLAN_PLAN=$(@D)/plan.tcl PIN_PLACE_TCL=$(@D)/pins.tcl)

# SCAN FLOPS
scan: $(SCAN_DB)

$(STAMPS)/scan.hash: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(STAGE_SCRIPT_DIR)/scan_swap.tcl flow/common/scan_procedures.tcl)

$(SCAN_DB): $(STAMPS)/scan.hash
	$(call pnr_stage,$(STAGE_SCRIPT_DIR)/scan_swap.tcl,scan,STAGE_IN_DB=$(FLOORPLAN_DB))

# POWER GRID
pdn: $(PDN_DB)

$(STAMPS)/pdn.hash: $(SCAN_DB) FORCE
	$(call stamp,$(SCAN_DB) flow/common/pdn.tcl flow/common/check_supply.tcl $(PDN_TCL))

$(PDN_DB): $(STAMPS)/pdn.hash
	$(call pnr_stage,flow/common/pdn.tcl,pdn,STAGE_IN_DB=$(SCAN_DB))
	$(after_pdn)

# GLOBAL PLACEMENT AND SCAN CHAINS
gplace: $(GPLACE_DB)

$(STAMPS)/gplace.hash: $(PDN_DB) FORCE
	$(call stamp,$(PDN_DB) $(STAGE_SCRIPT_DIR)/global_place.tcl $(STAGE_SCRIPT_DIR)/scan_stitch.tcl \
	  flow/common/scan_procedures.tcl \
	  flow/common/checks.tcl flow/common/check_supply.tcl $(STAGE_SCRIPT_DIR)/route_adjust.tcl \
	  flow/scripts/check_reports.py)

$(GPLACE_DB): $(STAMPS)/gplace.hash
	$(call pnr_stage,$(STAGE_SCRIPT_DIR)/global_place.tcl,gplace,STAGE_IN_DB=$(PDN_DB))
	@$(PYTHON) flow/scripts/check_reports.py --log $(LOGS)/gplace.log --reports $(REPORTS_DIR)

# DETAILED PLACEMENT WITH REPAIR
place: $(PLACE_DB)

$(STAMPS)/place.hash: $(GPLACE_DB) FORCE
	$(call stamp,$(GPLACE_DB) $(STAGE_SCRIPT_DIR)/place.tcl flow/common/tie_share.tcl flow/common/check_supply.tcl \
	  $(STAGE_SCRIPT_DIR)/route_adjust.tcl flow/common/spares.tcl flow/common/spare_protect.tcl $(SPARE_MAP) \
	  flow/scripts/check_reports.py)

$(PLACE_DB): $(STAMPS)/place.hash
	$(call pnr_stage,$(STAGE_SCRIPT_DIR)/place.tcl,place,STAGE_IN_DB=$(GPLACE_DB))
	@$(PYTHON) flow/scripts/check_reports.py --log $(LOGS)/place.log --reports $(REPORTS_DIR) \
	  --setup-report check_setup_spares.rpt --tied-spares $(REPORTS_DIR)/spare_flops.rpt
	$(after_place)

# CLOCK TREE WITH TIMING REPAIR
cts: $(CTS_DB)

$(STAMPS)/cts.hash: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(STAGE_SCRIPT_DIR)/cts.tcl $(CTS_INPUTS) flow/common/report_stage.tcl \
	  flow/common/hold_modes.tcl $(HOLD_MODE_SDC_FILES) flow/common/check_supply.tcl \
	  $(STAGE_SCRIPT_DIR)/route_adjust.tcl flow/scripts/summary.py)

$(CTS_DB): $(STAMPS)/cts.hash
	$(call pnr_stage,$(STAGE_SCRIPT_DIR)/cts.tcl,cts,STAGE_IN_DB=$(PLACE_DB) STAGE_NAME=cts)
	$(after_cts)
	@$(PYTHON) flow/scripts/summary.py --result $(RESULT) --design $(DESIGN_NAME) --stage cts \
	  | tee $(REPORTS_DIR)/cts_summary.csv

# ROUTING
# Detailed routing is the one step that gets ROUTE_CORES threads.
route: $(ROUTE_DB)

$(STAMPS)/route.hash: $(ROUTE_IN_DB) FORCE
	$(call stamp,$(ROUTE_IN_DB) $(STAGE_SCRIPT_DIR)/route.tcl $(ROUTE_INPUTS) flow/common/extract_wires.tcl flow/common/extract.tcl $(CROSSTALK_HOOK_TCL) flow/common/report_stage.tcl \
	  flow/common/hold_modes.tcl $(HOLD_MODE_SDC_FILES) flow/common/check_supply.tcl \
	  $(STAGE_SCRIPT_DIR)/route_adjust.tcl flow/scripts/summary.py flow/scripts/drc_count.py)

$(ROUTE_DB): override NUM_CORES = $(ROUTE_CORES)
$(ROUTE_DB): $(STAMPS)/route.hash
	$(call pnr_stage,$(STAGE_SCRIPT_DIR)/route.tcl,route,STAGE_IN_DB=$(ROUTE_IN_DB) STAGE_NAME=route \
	  CLOCK_TREE_BUILT=1)
	@$(PYTHON) flow/scripts/drc_count.py --report $(REPORTS_DIR)/route_drc.rpt --log $(LOGS)/route.log \
	  > $(REPORTS_DIR)/route_drc_count.rpt
	@$(PYTHON) flow/scripts/summary.py --result $(RESULT) --design $(DESIGN_NAME) --stage route --routed \
	  | tee $(REPORTS_DIR)/route_summary.csv

# ECO ON THE ROUTED DATABASE
# The last violations are repaired on extracted wires and routed again incrementally, which
# gives the final database.
eco: $(FINAL_DB)

$(STAMPS)/eco.hash: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(STAGE_SCRIPT_DIR)/eco.tcl flow/common/eco_nets.tcl $(ECO_INPUTS) flow/common/extract_wires.tcl flow/common/extract.tcl $(CROSSTALK_HOOK_TCL) \
	  flow/common/hold_modes.tcl $(HOLD_MODE_SDC_FILES) flow/common/report_stage.tcl flow/common/check_supply.tcl \
	  $(STAGE_SCRIPT_DIR)/route_adjust.tcl flow/scripts/summary.py flow/scripts/drc_count.py)

$(FINAL_DB): override NUM_CORES = $(ROUTE_CORES)
$(FINAL_DB): $(STAMPS)/eco.hash
	$(call pnr_stage,$(STAGE_SCRIPT_DIR)/eco.tcl,final,STAGE_IN_DB=$(ROUTE_DB) STAGE_NAME=eco CLOCK_TREE_BUILT=1)
	@$(PYTHON) flow/scripts/drc_count.py --report $(REPORTS_DIR)/eco_drc.rpt --log $(LOGS)/final.log \
	  > $(REPORTS_DIR)/eco_drc_count.rpt
	@$(PYTHON) flow/scripts/summary.py --result $(RESULT) --design $(DESIGN_NAME) --stage eco --routed \
	  --incremental --log $(LOGS)/final.log | tee $(REPORTS_DIR)/eco_summary.csv

# GDS
# KLayout streams the final DEF with the platform's layer map and takes every cell from its
# layout: the kit's cells and SRAM, and at the top the quadrant's own GDS (GDS_INPUTS).
FINAL_IMAGE = $(RESULT)/final/$(DESIGN_NAME).png

gds: $(FINAL_GDS) $(FINAL_IMAGE)

$(STAMPS)/gds.hash: $(FINAL_DB) FORCE
	$(call stamp,$(RESULT)/final/$(DESIGN_NAME).def flow/scripts/gds_merge.py $(GDS_INPUTS))

$(FINAL_GDS): $(STAMPS)/gds.hash
	@echo "$(DESIGN_NAME): gds"
	@$(PYTHON_EXE) -B flow/scripts/gds_merge.py --def $(RESULT)/final/$(DESIGN_NAME).def \
	  --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES) --gds $(SC_GDS) $(SRAM_GDS) $(GDS_INPUTS) \
	  --top $(DESIGN_NAME) --output $@ > $(LOGS)/gds.log 2>&1 || { tail -n 20 $(LOGS)/gds.log; exit 1; }
	@tail -n 1 $(LOGS)/gds.log

# PICTURES
# The router writes no picture, so the placed and the final DEF are drawn by OpenROAD.
IMAGE = $(RESULT)/place/$(DESIGN_NAME).png

# Only the quadrant's picture script reads IMAGE_WIDTH. The top's scripts set their own width.
# $(1): DEF, $(2): picture script, $(3): log
define draw_picture
	@QT_QPA_PLATFORM=offscreen STAGE_DEF=$(1) IMAGE=$@ $(if $(IMAGE_WIDTH),IMAGE_WIDTH=$(IMAGE_WIDTH)) \
	  openroad -threads $(NUM_CORES) -no_init -no_splash -exit $(2) > $(LOGS)/$(3).log 2>&1 \
	  || { tail -n 30 $(LOGS)/$(3).log; exit 1; }
endef

$(FINAL_IMAGE): $(FINAL_GDS) $(FINAL_IMAGE_SCRIPT)
	$(call draw_picture,$(RESULT)/final/$(DESIGN_NAME).def,$(FINAL_IMAGE_SCRIPT),final_image)

image: $(IMAGE)

$(IMAGE): $(PLACE_DB) $(STAGE_SCRIPT_DIR)/image.tcl $(IMAGE_INPUTS)
	$(call draw_picture,$(RESULT)/place/$(DESIGN_NAME).def,$(STAGE_SCRIPT_DIR)/image.tcl,image)
	$(after_image)

# The flow draws the picture under build/ only. make doc-images copies it into doc/img, cut to
# 640 pixels and 16 colours and without time stamps, so that a rebuild gives the same bytes.
doc-image-final: $(FINAL_IMAGE)
	@mkdir -p doc/img
	convert $< -resize 640x -colors 16 -strip -define png:exclude-chunks=date,time \
	  PNG8:doc/img/$(DESIGN_NAME).png

# SPARE CLUSTERS
# The final layout's macros and spare cells alone, so that the clusters show at the die's scale.
# A long level is drawn wide and its copy in doc/img cut to SPARE_DOC_CROP.
SPARE_IMAGE = $(RESULT)/final/$(DESIGN_NAME)_spares.png
SPARE_IMAGE_WIDTH ?= 1200
SPARE_DOC_WIDTH ?= 800

$(SPARE_IMAGE): $(FINAL_GDS) flow/scripts/spare_def.py flow/common/image.tcl
	@$(PYTHON) flow/scripts/spare_def.py --def $(RESULT)/final/$(DESIGN_NAME).def --macros $(SRAM_MACRO) ccr_quadrant \
	  --output $(RESULT)/final/$(DESIGN_NAME)_spares.def
	@QT_QPA_PLATFORM=offscreen STAGE_DEF=$(RESULT)/final/$(DESIGN_NAME)_spares.def IMAGE=$@ IMAGE_WIDTH=$(SPARE_IMAGE_WIDTH) \
	  openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/common/image.tcl > $(LOGS)/spare_image.log 2>&1 \
	  || { tail -n 30 $(LOGS)/spare_image.log; exit 1; }

doc-image-spares: $(SPARE_IMAGE)
	@mkdir -p doc/img
	convert $< $(if $(SPARE_DOC_CROP),-crop $(SPARE_DOC_CROP) +repage) -resize $(SPARE_DOC_WIDTH)x -colors 16 -strip \
	  -define png:exclude-chunks=date,time PNG8:doc/img/$(DESIGN_NAME)_spares.png

# A script of your own in the flow's setting, such as: make run-tcl TCL=x.tcl STAGE_IN_DB=$(PLACE_DB)
run-tcl:
	$(PNR_RUN) $(TCL)
