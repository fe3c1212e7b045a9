DESIGN ?= ccr_quadrant
LEVEL_MAKEFILE = flow/flow.mk

# MACROS
export MACRO_LEF_FILES = $(SRAM_LEF)
export MACRO_SLOW_LIB_FILES = $(SRAM_SLOW_LIB)
export MACRO_FAST_LIB_FILES = $(SRAM_FAST_LIB)
MACRO_TYP_LIB_FILES = $(SRAM_TYP_LIB)

# SCAN
export SCAN_OUT_BUFFER = sg13g2_buf_2

# STAGES
STAGE_SCRIPT_DIR = flow/common
PLAN_SCRIPT = flow/scripts/floorplan.py
PIN_SCRIPT = flow/scripts/pins.py
FLOORPLAN_INPUTS = $(MACRO_PLACE_TCL)
ROUTE_IN_DB = $(CTS_DB)
FINAL_IMAGE_SCRIPT = flow/common/image.tcl
IMAGE_INPUTS = flow/scripts/congestion_map.py

include flow/common/stages.mk

.PHONY: views views-place final equiv ci-flow check-floorplan ci-early doc-image

# PLACEMENT SUMMARY
define after_place
	@$(PYTHON) flow/scripts/summary.py --result $(RESULT) --design $(DESIGN_NAME) | tee $(REPORTS_DIR)/summary.csv
endef

# TIMING AND LEF VIEWS
# The views come from the final database, or from the placed one for the top's early runs
# (make views-place). Both write the same files, and source.txt names the database.
VIEWS_DIR = $(RESULT)/views
VIEW_SOURCE ?= final
VIEW_DB = $(RESULT)/$(VIEW_SOURCE)/$(DESIGN_NAME).odb
VIEW_LEF = $(VIEWS_DIR)/$(DESIGN_NAME).lef
# Each corner's view reads the extraction that its corner is timed on.
VIEW_SPEF_slow = _slow
VIEW_SPEF_fast = _fast
view_spef = $(if $(filter place,$(VIEW_SOURCE)),,VIEW_SPEF=$(RESULT)/$(VIEW_SOURCE)/$(DESIGN_NAME)$(VIEW_SPEF_$(1)).spef)
slow_VIEW_LIBS = $(SLOW_LIB_FILES) $(MACRO_SLOW_LIB_FILES)
typ_VIEW_LIBS = $(TYP_LIB_FILES) $(MACRO_TYP_LIB_FILES)
fast_VIEW_LIBS = $(FAST_LIB_FILES) $(MACRO_FAST_LIB_FILES)

# $(1): corner, $(2): more settings
define view_corner
	@env VIEW_CORNER=$(1) VIEW_LIB_FILES="$($(1)_VIEW_LIBS)" STAGE_IN_DB=$(VIEW_DB) VIEWS_DIR=$(VIEWS_DIR) \
	  VIEW_SDC=$(VIEWS_DIR)/$(DESIGN_NAME).sdc $(call view_spef,$(1)) $(2) $(PNR_RUN) flow/common/views.tcl \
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
IMAGE_WIDTH ?= 900

define after_image
	@$(PYTHON) flow/scripts/congestion_map.py --def $(RESULT)/place/$(DESIGN_NAME).def --lef $(SRAM_LEF) \
	  --report $(REPORTS_DIR)/congestion.rpt --output $(RESULT)/place/$(DESIGN_NAME)_congestion.png
endef

# The copy in doc/img is cut to 640 pixels and 16 colours to keep the repository small.
doc-image: $(IMAGE)
	@mkdir -p doc/img
	convert $(IMAGE) -resize 640x -colors 16 -strip -define png:exclude-chunks=date,time \
	  PNG8:doc/img/$(DESIGN_NAME)_place.png

# EQUIVALENCE OF THE PLACED NETLIST
EQ_DIR = $(realpath $(BUILD_DIR))/$(DESIGN_NAME)/equiv
EQ_NETLIST = $(RESULT)/gplace/$(DESIGN_NAME).v
EQ_CLOCKS ?= '$(CLOCK_PORT)'
EQ_WALL_S ?= 1200

equiv: $(RESULT)/equiv/pass

$(STAMPS)/equiv.hash: $(GPLACE_DB) FORCE
	$(call stamp,$(EQ_NETLIST) $(RTL_FILES) $(EQ_TOOL_FILES) flow/scripts/remove_port.py)

$(RESULT)/equiv/pass: $(STAMPS)/equiv.hash
	@echo "$(DESIGN_NAME): equivalence of the placed netlist"
	$(equiv_run)
	@touch $@

# CONTINUOUS INTEGRATION
ci-flow: gplace equiv check-floorplan ci-early place

ci-early: $(GPLACE_DB)
	signoff run signoff/$(DESIGN_NAME).toml --early $(RESULT)/gplace/$(DESIGN_NAME).def

check-floorplan: $(GPLACE_DB)
	$(PYTHON) scripts/check_floorplan.py --def $(RESULT)/gplace/$(DESIGN_NAME).def \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES) --settings flow/common/stages.mk flow/flow.mk \
	  flow/$(DESIGN)/config.mk
