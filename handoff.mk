# HAND-OFF
# Both levels are collected from the final layouts and the last sign-off runs of both speed
# grades, so make signoff comes first. Only the top's LEF and Liberty, their timing against flat
# and the constraints of each grade are made here.

PYTHON ?= python3
HANDOFF_DIR ?= build/handoff
include tools/handoff.mk

HANDOFF_CORNERS = slow typ fast
HANDOFF_PVT_slow = slow_1p08V_125C
HANDOFF_PVT_typ = typ_1p20V_25C
HANDOFF_PVT_fast = fast_1p32V_m40C
HANDOFF_SRAM_PVT_slow = slow_1p08V_125C
HANDOFF_SRAM_PVT_typ = typ_1p20V_25C
HANDOFF_SRAM_PVT_fast = fast_1p32V_m55C
HANDOFF_TOP_RUN ?= ccr_top
HANDOFF_SIGNOFF = $(foreach grade,$(GRADES),build/signoff/ccr_quadrant$(GRADE_SUFFIX_$(grade))/report.json \
                    build/signoff/$(HANDOFF_TOP_RUN)$(GRADE_SUFFIX_$(grade))/report.json)

# CONSTRAINTS OF EACH GRADE
# Each mode's SDC with clk_core's period written in, so that it reads the same without
# CORE_PERIOD. The names carry the grade's suffix after the level (ccr_top_150_shift.sdc).
HANDOFF_SDC_DIR = $(HANDOFF_DIR)/sdc

$(HANDOFF_SDC_DIR)/133/%.sdc: constraints/%.sdc scripts/handoff_sdc.py
	@$(PYTHON) -B scripts/handoff_sdc.py --sdc $< --period $(GRADE_PERIOD_133) --output $@

$(HANDOFF_SDC_DIR)/150/%.sdc: constraints/%.sdc scripts/handoff_sdc.py
	@$(PYTHON) -B scripts/handoff_sdc.py --sdc $< --period $(GRADE_PERIOD_150) --output $@

# $(1): level, $(2): its SDC of each mode
handoff_sdc = $(foreach grade,$(GRADES),$(foreach sdc,$(2),handoff:$(HANDOFF_SDC_DIR)/$(grade)/$(sdc).sdc:$(patsubst \
                $(1)%,$(1)$(GRADE_SUFFIX_$(grade))%,$(sdc)).sdc))
HANDOFF_SDC_ccr_quadrant = ccr_quadrant ccr_quadrant_shift
HANDOFF_SDC_ccr_top = ccr_top ccr_top_shift
handoff_sdc_files = $(foreach grade,$(GRADES),$(HANDOFF_SDC_$(1):%=$(HANDOFF_SDC_DIR)/$(grade)/%.sdc))

# TOP'S TIMING AND LEF VIEWS
# Written as the quadrant's are: one session a corner on the routed top with its extraction,
# from an SDC without set_driving_cell, and the LEF in the slow corner's session. The views and
# their timing against flat read the 133 MHz constraints.
VIEW_SDC_SOURCE = $(HANDOFF_SDC_DIR)/133/ccr_top.sdc
TOP_VIEW_DIR = $(HANDOFF_DIR)/views
TOP_VIEW_DB = $(TOP_BUILD)/final/ccr_top.odb
# Each corner reads the extraction that its corner is timed on, as the flow writes it.
SPEF_SUFFIX_slow = _slow
SPEF_SUFFIX_fast = _fast
top_view_spef = $(TOP_BUILD)/final/ccr_top$(SPEF_SUFFIX_$(1)).spef
top_view_libs = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_$(HANDOFF_PVT_$(1)).lib \
                $(CHECK_SRAM_DIR)/lib/$(CHECK_SRAM)_$(HANDOFF_SRAM_PVT_$(1)).lib $(QUADRANT_VIEWS)/ccr_quadrant_$(1).lib

# $(1): corner, $(2): more settings
define top_view
	@env NUM_CORES=$(HANDOFF_THREADS) DESIGN_NAME=ccr_top VIEW_CORNER=$(1) VIEW_LIB_FILES="$(call top_view_libs,$(1))" \
	  STAGE_IN_DB=$(TOP_VIEW_DB) VIEW_SPEF=$(call top_view_spef,$(1)) VIEW_SDC=$(TOP_VIEW_DIR)/ccr_top.sdc \
	  VIEWS_DIR=$(TOP_VIEW_DIR) PLATFORM_DIR=$(CHECK_PLATFORM) $(2) $(HANDOFF_PNR_RUN) flow/common/views.tcl \
	  > $(TOP_VIEW_DIR)/views_$(1).log 2>&1 || { tail -n 30 $(TOP_VIEW_DIR)/views_$(1).log; exit 1; }
endef

$(TOP_VIEW_DIR)/ccr_top.lef: $(TOP_VIEW_DB) $(foreach corner,$(HANDOFF_CORNERS),$(call top_view_spef,$(corner))) $(VIEW_SDC_SOURCE) flow/common/views.tcl \
                             $(foreach corner,$(HANDOFF_CORNERS),$(call top_view_libs,$(corner)))
	@mkdir -p $(@D)
	@echo "ccr_top: views from $(TOP_VIEW_DB)"
	@sed '/set_driving_cell/d' $(VIEW_SDC_SOURCE) > $(@D)/ccr_top.sdc
	$(call top_view,slow,VIEW_LEF=$@.tmp)
	$(call top_view,typ)
	$(call top_view,fast)
	@mv $@.tmp $@

# TOP'S VIEWS AGAINST FLAT TIMING
# Port paths of three interfaces are timed through the Liberty and flat, at the slow and fast
# corners. The flat side reads the same netlists and extraction that the views were written from,
# so the difference is the model's alone.
VIEW_TIMING_DIR = $(HANDOFF_DIR)/views/timing
VIEW_TIMING_CORNERS = slow fast
VIEW_TIMING_GROUPS = events clk_core in {ev_valid* ev_time* ev_code_start} \
                     stream clk_rd out {rdo_data* rdo_valid rdo_last} \
                     ahb hclk out {hrdata* hreadyout}
VIEW_TIMING_NETLISTS = build/ccr_quadrant/final/ccr_quadrant.v $(TOP_BUILD)/final/ccr_top.v
block_view_spef = build/ccr_quadrant/final/ccr_quadrant$(SPEF_SUFFIX_$(1)).spef
VIEW_TIMING_REPORT = $(VIEW_TIMING_DIR)/ccr_top_view_timing.rpt

# $(1): flat or view, $(2): corner, $(3): more settings
define view_timing
	@env VIEW_TIMING_SIDE=$(1) VIEW_TIMING_CORNER=$(2) VIEW_TIMING_OUT=$(VIEW_TIMING_DIR)/$(1)_$(2) \
	  VIEW_TIMING_LIBS="$(CHECK_LIBS_$(2))" VIEW_TIMING_SDC=$(VIEW_SDC_SOURCE) \
	  VIEW_TIMING_GROUPS='$(VIEW_TIMING_GROUPS)' FLAT_TOP=ccr_top $(3) $(HANDOFF_PNR_RUN) flow/ccr_top/view_timing.tcl \
	  > $(VIEW_TIMING_DIR)/$(1)_$(2).log 2>&1 || { tail -n 20 $(VIEW_TIMING_DIR)/$(1)_$(2).log; exit 1; }
endef

$(VIEW_TIMING_DIR)/flat_%.ports: $(VIEW_TIMING_NETLISTS) $$(call block_view_spef,$$*) $$(call top_view_spef,$$*) $(VIEW_SDC_SOURCE) \
                                 flow/ccr_top/view_timing.tcl
	@mkdir -p $(@D)
	@echo "ccr_top: flat timing of the port paths at the $* corner"
	$(call view_timing,flat,$*,FLAT_NETLISTS="$(VIEW_TIMING_NETLISTS)" FLAT_INSTANCES="u_quad0 u_quad1 u_quad2 u_quad3" \
	  FLAT_BLOCK_SPEF=$(call block_view_spef,$*) FLAT_TOP_SPEF=$(call top_view_spef,$*))

$(VIEW_TIMING_DIR)/view_%.rpt: $(VIEW_TIMING_DIR)/flat_%.ports $(TOP_VIEW_DIR)/ccr_top.lef flow/ccr_top/view_timing.tcl
	@echo "ccr_top: port paths through the $* view"
	$(call view_timing,view,$*,VIEW_TIMING_MODEL=$(TOP_VIEW_DIR)/ccr_top_$*.lib VIEW_TIMING_FLAT=$<)

.SECONDARY: $(VIEW_TIMING_CORNERS:%=$(VIEW_TIMING_DIR)/flat_%.ports) $(VIEW_TIMING_CORNERS:%=$(VIEW_TIMING_DIR)/view_%.rpt)

$(VIEW_TIMING_REPORT): $(VIEW_TIMING_CORNERS:%=$(VIEW_TIMING_DIR)/view_%.rpt)
	@awk 'FNR > 1 || NR == 1' $^ > $@
	@cat $@

# COLLECTION
# Each item is the make target that writes the file, the file, and its name in the hand-off.
# Netlists without physical cells and with supply pins, and the SPEF of each corner, are those
# that the sign-off command wrote from the final layout.
handoff_spef = $(foreach corner,$(HANDOFF_CORNERS),$(1):$(2)/parasitics/$(HANDOFF_PVT_$(corner)).spef:$(3)_$(corner).spef)

HANDOFF_ITEMS_ccr_quadrant = \
  quadrant:build/ccr_quadrant/final/ccr_quadrant.gds:ccr_quadrant.gds \
  quadrant:build/ccr_quadrant/final/ccr_quadrant.def:ccr_quadrant.def \
  quadrant:$(QUADRANT_VIEWS)/ccr_quadrant.lef:ccr_quadrant.lef \
  $(foreach corner,$(HANDOFF_CORNERS),quadrant:$(QUADRANT_VIEWS)/ccr_quadrant_$(corner).lib:ccr_quadrant_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),quadrant:$(QUADRANT_VIEWS)/ccr_quadrant_$(corner)_latency.rpt:ccr_quadrant_$(corner)_latency.rpt) \
  quadrant:build/ccr_quadrant/final/ccr_quadrant.v:ccr_quadrant_physical.v \
  signoff-quadrant:$(SIGNOFF_QUADRANT)/layout/final.v:ccr_quadrant.v \
  signoff-quadrant:$(SIGNOFF_QUADRANT)/layout/final.pg.v:ccr_quadrant_pg.v \
  $(call handoff_spef,signoff-quadrant,$(SIGNOFF_QUADRANT),ccr_quadrant) \
  $(call handoff_sdc,ccr_quadrant,$(HANDOFF_SDC_ccr_quadrant))

HANDOFF_ITEMS_ccr_top = \
  top:$(TOP_BUILD)/final/ccr_top.gds:ccr_top.gds \
  top:$(TOP_BUILD)/final/ccr_top.def:ccr_top.def \
  handoff:$(TOP_VIEW_DIR)/ccr_top.lef:ccr_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),handoff:$(TOP_VIEW_DIR)/ccr_top_$(corner).lib:ccr_top_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),handoff:$(TOP_VIEW_DIR)/ccr_top_$(corner)_latency.rpt:ccr_top_$(corner)_latency.rpt) \
  handoff:$(VIEW_TIMING_REPORT):ccr_top_view_timing.rpt \
  top:$(TOP_BUILD)/final/ccr_top.v:ccr_top_physical.v \
  signoff-top:$(SIGNOFF_TOP)/layout/final.v:ccr_top.v \
  signoff-top:$(SIGNOFF_TOP)/layout/final.pg.v:ccr_top_pg.v \
  $(call handoff_spef,signoff-top,$(SIGNOFF_TOP),ccr_top) \
  $(call handoff_sdc,ccr_top,$(HANDOFF_SDC_ccr_top)) \
  $(HANDOFF_EXTRA_ccr_top)

# The top's views read the quadrant's, which must be those that the top's sign-off judged, and
# each grade's constraints are written from the SDC files that sign-off read.
HANDOFF_READ_ccr_quadrant = $(HANDOFF_SDC_ccr_quadrant:%=constraints/%.sdc)
HANDOFF_READ_ccr_top = $(QUADRANT_VIEWS)/ccr_quadrant.lef $(foreach corner,$(HANDOFF_CORNERS),$(QUADRANT_VIEWS)/ccr_quadrant_$(corner).lib) \
                       $(HANDOFF_SDC_ccr_top:%=constraints/%.sdc)

# The views are checked against each other in the hand-off folder, and only then is the
# manifest written. $(1): level
define handoff_level
	@echo "$(1): hand-off in $(HANDOFF_DIR)/$(1)"
	@$(PYTHON) scripts/handoff.py collect --dir $(HANDOFF_DIR)/$(1) --item $(HANDOFF_ITEMS_$(1)) --signoff $(HANDOFF_SIGNOFF) \
	  $(if $(HANDOFF_READ_$(1)),--read $(HANDOFF_READ_$(1)))
	@cd $(HANDOFF_DIR)/$(1) && $(PYTHON) $(CURDIR)/scripts/check_views.py --lef $(1).lef --def $(1).def \
	  --lib $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(1)_$(corner).lib) --netlist $(1).v $(1)_physical.v \
	  --pg-netlist $(1)_pg.v --sdc $(1).sdc --report $(1)_views.rpt
	@$(PYTHON) scripts/handoff.py manifest --dir $(HANDOFF_DIR)/$(1) --signoff $(HANDOFF_SIGNOFF) \
	  --item $(HANDOFF_ITEMS_$(1)) handoff:$(HANDOFF_DIR)/$(1)/$(1)_views.rpt:$(1)_views.rpt
endef

handoff-ccr_quadrant: $(call handoff_sdc_files,ccr_quadrant)
	$(call handoff_level,ccr_quadrant)

handoff-ccr_top: $(TOP_VIEW_DIR)/ccr_top.lef $(VIEW_TIMING_REPORT) $(call handoff_sdc_files,ccr_top)
	$(call handoff_level,ccr_top)

handoff: handoff-ccr_quadrant handoff-ccr_top handoff-2x2

.PHONY: handoff-ccr_quadrant handoff-ccr_top

# RELEASE 1.5
# The ECO top's views, beside release 1.4's quadrant, in a folder of their own, with the list of
# changed masks and the change lists. The top's LEF must equal release 1.4's, since the change
# keeps every pin and the outline.
ECO2_HANDOFF_DIR = build/handoff_eco2
ECO2_HANDOFF = HANDOFF_DIR=$(ECO2_HANDOFF_DIR) HANDOFF_TOP_RUN=ccr_top_eco2 TOP_BUILD=build/eco2/ccr_top \
               SIGNOFF_TOP=build/signoff/ccr_top_eco2 \
               HANDOFF_EXTRA_ccr_top="own-checks-eco2-133:build/checks_eco2/masks.rpt:ccr_top_masks.rpt \
                 eco2:build/eco2/ccr_top/reports/eco_changes.tsv:ccr_top_changes.tsv \
                 eco2:build/eco2/ccr_top/reports/eco_nets.tsv:ccr_top_nets.tsv \
                 eco2:build/eco2/ccr_top/reports/eco_spares.txt:ccr_top_spares.txt"

handoff-eco2:
	$(MAKE) --no-print-directory handoff-ccr_quadrant handoff-ccr_top $(ECO2_HANDOFF)
	@sed 's|build/handoff/views/ccr_top.lef|$(ECO2_HANDOFF_DIR)/views/ccr_top.lef|;t;d' \
	  eco/partial_flags/release_1_4_top_views.sha256 > $(ECO2_HANDOFF_DIR)/release_1_4_top_lef.sha256
	$(PYTHON) -B scripts/check_rebuild.py --sums $(ECO2_HANDOFF_DIR)/release_1_4_top_lef.sha256
	$(PYTHON) -B scripts/check_rebuild.py --sums eco/release_1_5_top_views.sha256

.PHONY: handoff-eco2

# THE DERIVATIVE
# The derivative's views, beside release 1.4's quadrant, in a folder of their own.
HANDOFF_2X2_DIR = build/handoff_2x2
HANDOFF_2X2 = HANDOFF_DIR=$(HANDOFF_2X2_DIR) HANDOFF_TOP_RUN=ccr_top_2x2 TOP_BUILD=build/2x2/ccr_top \
              SIGNOFF_TOP=build/signoff/ccr_top_2x2

handoff-2x2:
	$(MAKE) --no-print-directory handoff-ccr_quadrant handoff-ccr_top $(HANDOFF_2X2)

.PHONY: handoff-2x2
