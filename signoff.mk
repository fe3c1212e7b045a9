# PROJECT'S OWN SIGN-OFF CHECKS
# CHECK_LAYOUT=final reads the routed levels as the sign-off command extracted them, so a whole
# sign-off run of both levels must come first. The default reads the placed databases.
# CORE_PERIOD is clk_core's period in every timing session, 7.5 ns unless a speed grade sets it.

PYTHON ?= python3
CHECK_THREADS ?= 3
include tools/checks.mk

.SECONDEXPANSION:

# SPEED GRADES
# One layout is signed off at the specification's 133 MHz and at 150 MHz. The runs, checks and
# hand-off files of a grade carry its suffix.
GRADES = 133 150
GRADE_SUFFIX_133 =
GRADE_SUFFIX_150 = _150
GRADE_PERIOD_133 = 7.5
GRADE_PERIOD_150 = 6.667

CHECK_DIR ?= build/checks
CHECK_LAYOUT ?= placed
QUADRANT_VIEWS ?= build/ccr_quadrant/views
SIGNOFF_QUADRANT ?= build/signoff/ccr_quadrant
SIGNOFF_TOP ?= build/signoff/ccr_top
CORE_PERIOD ?= 7.5
# Another build of the top can be checked by naming its folder and design file.
TOP_BUILD ?= build/ccr_top
TOP_DESIGN ?= designs/ccr_top_crossings.json

# A session is made again when the period differs from that of its last run
$(CHECK_DIR)/core_period: FORCE
	@mkdir -p $(@D)
	@echo $(CORE_PERIOD) | cmp -s - $@ || echo $(CORE_PERIOD) > $@

FORCE:

# MARGINS
# Room kept for a later metal-only change (plan, Margins for a metal-only change): clock
# insertion and skew 50 ps inside their limits, clock-path slew 20 ps inside, and setup at
# least +0.05 ns and hold at least +0.02 ns flat and at each level's sign-off.
MARGIN_CLOCK = 0.05
MARGIN_CLOCK_SLEW = 0.02
MARGIN_SETUP = 0.05
MARGIN_HOLD = 0.02

# LIBRARIES
CHECK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
CHECK_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_CELLS_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
CHECK_LIBS_slow = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CHECK_SRAM_DIR)/lib/$(CHECK_SRAM)_slow_1p08V_125C.lib
CHECK_LIBS_fast = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CHECK_SRAM_DIR)/lib/$(CHECK_SRAM)_fast_1p32V_m55C.lib
CHECK_SRAM_MODELS = $(CHECK_SRAM_DIR)/verilog/$(CHECK_SRAM).v \
                    $(CHECK_SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# LAYOUTS
# Each level's netlist and parasitics by corner. placed reads the placed databases with the
# placement estimate of their wires, routed the flow's final databases with its own
# extraction, and final the same layouts as the sign-off command extracted them at each corner.
ifeq ($(CHECK_LAYOUT),final)
QUADRANT_NETLIST = $(SIGNOFF_QUADRANT)/layout/final.v
TOP_NETLIST = $(SIGNOFF_TOP)/layout/final.v
QUADRANT_SPEF_slow = $(SIGNOFF_QUADRANT)/parasitics/slow_1p08V_125C.spef
QUADRANT_SPEF_fast = $(SIGNOFF_QUADRANT)/parasitics/fast_1p32V_m40C.spef
TOP_SPEF_slow = $(SIGNOFF_TOP)/parasitics/slow_1p08V_125C.spef
TOP_SPEF_fast = $(SIGNOFF_TOP)/parasitics/fast_1p32V_m40C.spef
else ifeq ($(CHECK_LAYOUT),routed)
QUADRANT_NETLIST = build/ccr_quadrant/final/ccr_quadrant.v
TOP_NETLIST = $(TOP_BUILD)/final/ccr_top.v
QUADRANT_SPEF_slow = build/ccr_quadrant/final/ccr_quadrant.spef
QUADRANT_SPEF_fast = $(QUADRANT_SPEF_slow)
TOP_SPEF_slow = $(TOP_BUILD)/final/ccr_top.spef
TOP_SPEF_fast = $(TOP_SPEF_slow)
else ifeq ($(CHECK_LAYOUT),placed)
PLACED_DB_ccr_quadrant ?= build/ccr_quadrant/place/ccr_quadrant.odb
PLACED_DB_ccr_top ?= $(TOP_BUILD)/place/ccr_top.odb
QUADRANT_NETLIST = $(CHECK_DIR)/placed/ccr_quadrant.v
TOP_NETLIST = $(CHECK_DIR)/placed/ccr_top.v
QUADRANT_SPEF_slow = $(CHECK_DIR)/placed/ccr_quadrant.spef
QUADRANT_SPEF_fast = $(QUADRANT_SPEF_slow)
TOP_SPEF_slow = $(CHECK_DIR)/placed/ccr_top.spef
TOP_SPEF_fast = $(TOP_SPEF_slow)
else
$(error CHECK_LAYOUT is placed, routed or final, not $(CHECK_LAYOUT))
endif
ifeq ($(CHECK_LAYOUT),placed)
TOP_DEF ?= $(TOP_BUILD)/place/ccr_top.def
TOP_LAYOUT = --def $(TOP_DEF) --lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef $(CHECK_SRAM_DIR)/lef/$(CHECK_SRAM).lef
else
TOP_DEF ?= $(TOP_BUILD)/final/ccr_top.def
TOP_LAYOUT = --gds $(TOP_BUILD)/final/ccr_top.gds
endif
SYNTH_NETLISTS = build/ccr_quadrant/synth/ccr_quadrant.v $(TOP_BUILD)/synth/ccr_top.v
LAYOUT_NETLISTS = $(QUADRANT_NETLIST) $(TOP_NETLIST)

# The placed databases come from the router, so the same tool estimates their wires.
$(CHECK_DIR)/placed/%.spef $(CHECK_DIR)/placed/%.v: $$(PLACED_DB_$$*) scripts/estimate_parasitics.tcl
	@mkdir -p $(@D)
	@echo "checks: estimated parasitics of $*"
	@ESTIMATE_LIBS="$(CHECK_LIBS_slow)" ESTIMATE_DB=$< ESTIMATE_OUT=$(@D)/$* PLATFORM_DIR=$(CHECK_PLATFORM) \
	  $(CHECK_TIMER) scripts/estimate_parasitics.tcl > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }

# FLAT TIMING
# One session for each mode and corner, with the four quadrant copies linked to the quadrant's
# netlist and their parasitics read under each instance.
FLAT_SESSIONS = func_slow func_fast shift_slow shift_fast
FLAT_SDC_func = constraints/ccr_top.sdc
FLAT_SDC_shift = constraints/ccr_top_shift.sdc
FLAT_SCAN_EN_func = 0
FLAT_SCAN_EN_shift = 1
FLAT_ROLE_slow = slow
FLAT_ROLE_fast = fast
FLAT_SCRIPTS = scripts/flat_timing.tcl scripts/clock_tree.tcl
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

$(CHECK_DIR)/flat/%.done: $(LAYOUT_NETLISTS) $$(QUADRANT_SPEF_$$(call flat_corner,$$*)) \
                          $$(TOP_SPEF_$$(call flat_corner,$$*)) $$(FLAT_SDC_$$(call flat_mode,$$*)) $(FLAT_SCRIPTS) \
                          $(CHECK_DIR)/core_period
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/$*.slack $(@D)/$*.tree $(@D)/$*.paths
	@echo "checks: flat timing, $(call flat_mode,$*) mode at the $(call flat_corner,$*) corner"
	@FLAT_OUT=$(@D)/$* FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) \
	  FLAT_LIBS="$(CHECK_LIBS_$(call flat_corner,$*))" FLAT_NETLISTS="$(LAYOUT_NETLISTS)" FLAT_TOP=ccr_top \
	  FLAT_INSTANCES="u_quad0 u_quad1 u_quad2 u_quad3" FLAT_BLOCK_CLOCK=gclk \
	  FLAT_BLOCK_SPEF=$(QUADRANT_SPEF_$(call flat_corner,$*)) FLAT_TOP_SPEF=$(TOP_SPEF_$(call flat_corner,$*)) \
	  FLAT_SDC=$(FLAT_SDC_$(call flat_mode,$*)) FLAT_SCAN_EN=$(FLAT_SCAN_EN_$(call flat_mode,$*)) \
	  FLAT_ROLE=$(FLAT_ROLE_$(call flat_corner,$*)) FLAT_CORE_PERIOD=$(CORE_PERIOD) \
	  $(CHECK_TIMER) scripts/flat_timing.tcl > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }
	@touch $@

check-flat-timing: $(FLAT_SESSIONS:%=$(CHECK_DIR)/flat/%.done)
	$(PYTHON) scripts/check_flat_timing.py --slack $(FLAT_SESSIONS:%=$(CHECK_DIR)/flat/%.slack) \
	  --core-period $(CORE_PERIOD) --setup-margin $(MARGIN_SETUP) --hold-margin $(MARGIN_HOLD) \
	  --report $(CHECK_DIR)/flat_timing.rpt

# CLOCK TREE
# The specification's limits: clk_core at most 5.1 ns from the pin to every sink and 0.7 ns of
# skew over all of it, clk_rd at most 2.7 ns, and 0.6 ns of skew in hclk and clk_rd. They hold
# at the slow corner, so the functional session there is read.
CLOCK_INSERTION = clk_core=5.1 clk_rd=2.7
CLOCK_SKEW = clk_core=0.7 hclk=0.6 clk_rd=0.6

check-clock-tree: $(CHECK_DIR)/flat/func_slow.done
	$(PYTHON) scripts/check_clock_tree.py --tree $(CHECK_DIR)/flat/func_slow.tree \
	  --insertion $(CLOCK_INSERTION) --skew $(CLOCK_SKEW) --margin $(MARGIN_CLOCK) --report $(CHECK_DIR)/clock_tree.rpt

# CLOCK SLEW
# Each level is timed on its own as the sign-off command times it, whatever CHECK_LAYOUT says:
# the final layout with the sign-off extraction of each corner, the quadrant by its timing view
# inside the top, and each mode's SDC with the mode's variables. The limits are the SDC's own.
SLEW_DIR = $(CHECK_DIR)/clock_slew
SLEW_LEVELS = ccr_quadrant ccr_top
SLEW_MODES = func shift
SLEW_CORNERS = slow typ fast
SLEW_SESSIONS = $(foreach level,$(SLEW_LEVELS),$(foreach mode,$(SLEW_MODES),$(SLEW_CORNERS:%=$(level)/$(mode)/%)))

SLEW_PVT_slow = slow_1p08V_125C
SLEW_PVT_typ = typ_1p20V_25C
SLEW_PVT_fast = fast_1p32V_m40C
SLEW_SRAM_PVT_slow = slow_1p08V_125C
SLEW_SRAM_PVT_typ = typ_1p20V_25C
SLEW_SRAM_PVT_fast = fast_1p32V_m55C
SLEW_ROLE_slow = slow
SLEW_ROLE_typ = typical
SLEW_ROLE_fast = fast
SLEW_SCAN_EN_func = 0
SLEW_SCAN_EN_shift = 1

SLEW_SIGNOFF_ccr_quadrant = $(SIGNOFF_QUADRANT)
SLEW_SIGNOFF_ccr_top = $(SIGNOFF_TOP)
SLEW_SDC_ccr_quadrant_func = constraints/ccr_quadrant.sdc
SLEW_SDC_ccr_quadrant_shift = constraints/ccr_quadrant_shift.sdc
SLEW_SDC_ccr_top_func = constraints/ccr_top.sdc
SLEW_SDC_ccr_top_shift = constraints/ccr_top_shift.sdc

slew_level = $(word 1,$(subst /, ,$(1)))
slew_mode = $(word 2,$(subst /, ,$(1)))
slew_corner = $(word 3,$(subst /, ,$(1)))
slew_libs = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_$(SLEW_PVT_$(2)).lib $(CHECK_SRAM_DIR)/lib/$(CHECK_SRAM)_$(SLEW_SRAM_PVT_$(2)).lib \
            $(if $(filter ccr_top,$(1)),$(QUADRANT_VIEWS)/ccr_quadrant_$(2).lib)
slew_spef = $(SLEW_SIGNOFF_$(1))/parasitics/$(SLEW_PVT_$(2)).spef

$(SLEW_DIR)/%.done: $$(SLEW_SIGNOFF_$$(call slew_level,$$*))/layout/final.v \
                    $$(call slew_spef,$$(call slew_level,$$*),$$(call slew_corner,$$*)) \
                    $$(call slew_libs,$$(call slew_level,$$*),$$(call slew_corner,$$*)) \
                    $$(SLEW_SDC_$$(call slew_level,$$*)_$$(call slew_mode,$$*)) scripts/clock_slew.tcl scripts/clock_tree.tcl \
                    $(CHECK_DIR)/core_period
	@mkdir -p $(@D)
	@rm -f $@ $(SLEW_DIR)/$*.sdc $(SLEW_DIR)/$*.tree $(SLEW_DIR)/$*.limits $(SLEW_DIR)/$*.annotation
	@echo "checks: clock slew of $(call slew_level,$*), $(call slew_mode,$*) mode at the $(call slew_corner,$*) corner"
	@SLEW_OUT=$(SLEW_DIR)/$* SLEW_TOP=$(call slew_level,$*) SLEW_NETLIST=$< \
	  SLEW_LIBS="$(call slew_libs,$(call slew_level,$*),$(call slew_corner,$*))" \
	  SLEW_SPEF=$(call slew_spef,$(call slew_level,$*),$(call slew_corner,$*)) \
	  SLEW_SDC=$(SLEW_SDC_$(call slew_level,$*)_$(call slew_mode,$*)) \
	  SLEW_VARS="SCAN_EN $(SLEW_SCAN_EN_$(call slew_mode,$*)) CORE_PERIOD $(CORE_PERIOD) SIGNOFF_MODE $(call slew_mode,$*) \
	    SIGNOFF_CORNER $(SLEW_PVT_$(call slew_corner,$*)) SIGNOFF_ROLE $(SLEW_ROLE_$(call slew_corner,$*))" \
	  $(CHECK_TIMER) scripts/clock_slew.tcl > $(SLEW_DIR)/$*.log 2>&1 || { tail -n 20 $(SLEW_DIR)/$*.log; exit 1; }
	@touch $@

check-clock-slew: $(SLEW_SESSIONS:%=$(SLEW_DIR)/%.done)
	$(PYTHON) scripts/check_clock_slew.py --session $(foreach session,$(SLEW_SESSIONS),$(session)=$(SLEW_DIR)/$(session)) \
	  --margin $(MARGIN_CLOCK_SLEW) --report $(CHECK_DIR)/clock_slew.rpt

# CROSSTALK
# Sign-off times no crosstalk, so each level is timed as sign-off times it (the export's netlist,
# the sign-off extraction of the corner, the quadrant's views inside the top, the mode's SDC and
# variables), once with the router's crosstalk terms and once without. Every end is judged on
# sign-off's slack less that difference. The sign-off runs in SIGNOFF_QUADRANT and SIGNOFF_TOP
# must have been made at CORE_PERIOD, which the judge holds against the clocks they timed. The
# helpers of the clock slew check name the files of each level and corner.
XTALK_DIR = $(CHECK_DIR)/crosstalk/$(CORE_PERIOD)
XTALK_SESSIONS = $(SLEW_SESSIONS)
XTALK_RUNS = on off
XTALK_SANITY = tests/cases/crosstalk_sanity
# The routed databases give the router each wire's neighbours. Sign-off read their DEF.
XTALK_DB_ccr_quadrant = build/ccr_quadrant/final/ccr_quadrant.odb
XTALK_DB_ccr_top = $(TOP_BUILD)/final/ccr_top.odb

$(XTALK_DIR)/%.delta: $$(SLEW_SIGNOFF_$$(call slew_level,$$*))/layout/final.v \
                      $$(call slew_spef,$$(call slew_level,$$*),$$(call slew_corner,$$*)) \
                      $$(call slew_libs,$$(call slew_level,$$*),$$(call slew_corner,$$*)) \
                      $$(SLEW_SDC_$$(call slew_level,$$*)_$$(call slew_mode,$$*)) scripts/crosstalk_delta.tcl \
                      $(CROSSTALK_HOOK_TCL) $$(XTALK_DB_$$(call slew_level,$$*))
	@mkdir -p $(@D)
	@rm -f $@
	@echo "checks: crosstalk delta of $(call slew_level,$*), $(call slew_mode,$*) mode at the $(call slew_corner,$*) corner"
	@XTALK_OUT=$@.part XTALK_SESSION=$* XTALK_TOP=$(call slew_level,$*) XTALK_NETLIST=$< XTALK_RUNS="$(XTALK_RUNS)" \
	  XTALK_DB=$(XTALK_DB_$(call slew_level,$*)) \
	  XTALK_LIBS="$(call slew_libs,$(call slew_level,$*),$(call slew_corner,$*))" \
	  XTALK_SPEF=$(call slew_spef,$(call slew_level,$*),$(call slew_corner,$*)) \
	  XTALK_SDC=$(SLEW_SDC_$(call slew_level,$*)_$(call slew_mode,$*)) \
	  XTALK_VARS="SCAN_EN $(SLEW_SCAN_EN_$(call slew_mode,$*)) CORE_PERIOD $(CORE_PERIOD) \
	    SIGNOFF_CORNER $(SLEW_PVT_$(call slew_corner,$*)) SIGNOFF_ROLE $(SLEW_ROLE_$(call slew_corner,$*)) \
	    SIGNOFF_MODE $(call slew_mode,$*)" \
	  $(CHECK_TIMER) scripts/crosstalk_delta.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	@mv $@.part $@

# A small case with a coupled pair of wires and a path without wire, at each corner: the delta
# must be zero there and with the terms off twice, and not zero behind the coupled wire.
$(XTALK_DIR)/sanity/%.delta: $(XTALK_SANITY).v $(XTALK_SANITY).spef $(XTALK_SANITY).sdc scripts/crosstalk_delta.tcl \
                              $(CROSSTALK_HOOK_TCL)
	@mkdir -p $(@D)
	@rm -f $@
	@XTALK_OUT=$@.part XTALK_SESSION=sanity/$* XTALK_TOP=crosstalk_sanity XTALK_NETLIST=$(XTALK_SANITY).v \
	  XTALK_RUNS="off on off" XTALK_LIBS="$(call slew_libs,ccr_quadrant,$*)" XTALK_SPEF=$(XTALK_SANITY).spef \
	  XTALK_SDC=$(XTALK_SANITY).sdc XTALK_VARS="" \
	  $(CHECK_TIMER) scripts/crosstalk_delta.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	@mv $@.part $@

check-crosstalk: $(SLEW_CORNERS:%=$(XTALK_DIR)/sanity/%.delta) $(XTALK_SESSIONS:%=$(XTALK_DIR)/%.delta)
	$(PYTHON) scripts/check_crosstalk.py --grade "clk_core $(CORE_PERIOD) ns" \
	  --sanity $(SLEW_CORNERS:%=$(XTALK_DIR)/sanity/%.delta) --quiet quiet_capture/D q_quiet --coupled victim_capture/D \
	  --session $(foreach session,$(XTALK_SESSIONS),$(session)=$(XTALK_DIR)/$(session).delta,$(SLEW_SIGNOFF_$(call slew_level,$(session)))/timing/$(call slew_mode,$(session))/$(SLEW_PVT_$(call slew_corner,$(session)))/sta.tsv) \
	  --report $(XTALK_DIR)/crosstalk.rpt

# QUADRANT BUDGETS FROM THE ROUTED TOP
# The top's event wiring, its earliest clock at a quadrant's gclk pin and the load on each
# group of quadrant outputs, at each corner of the top's sign-off extraction. The quadrant's
# SDC takes its event budget and output loads from these, rounded against the quadrant.
BUDGET_CORNERS = slow typ fast

$(CHECK_DIR)/budgets/%.txt: $(SIGNOFF_TOP)/layout/final.v $$(call slew_spef,ccr_top,$$*) $$(call slew_libs,ccr_top,$$*) \
                          constraints/ccr_top.sdc scripts/quadrant_budgets.tcl
	@mkdir -p $(@D)
	@BUDGET_OUT=$@ BUDGET_NETLIST=$< BUDGET_SPEF=$(call slew_spef,ccr_top,$*) BUDGET_ROLE=$(SLEW_ROLE_$*) CORE_PERIOD=$(CORE_PERIOD) \
	  BUDGET_LIBS="$(call slew_libs,ccr_top,$*)" \
	  $(CHECK_TIMER) scripts/quadrant_budgets.tcl > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }

quadrant-budgets: $(BUDGET_CORNERS:%=$(CHECK_DIR)/budgets/%.txt)
	@cat $^

.PHONY: quadrant-budgets

# CELL ACCOUNTING
# Placed instances of each level by the step that made them, against the specification's
# estimate for the whole design, with the repair buffers split against the least trees that the
# fanout limit asks for. CELL_RUNS takes LABEL=BUILD for each run to show side by side, and
# CELL_DEF and CELL_SYNTH take LABEL:LEVEL=PATH in place of a run's final layout and
# synthesized netlist.
CELL_ESTIMATE = 81000
CELL_RUNS ?= build=build
CELL_DEF ?=
CELL_SYNTH ?=

cell-accounting:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/cell_accounting.py --level ccr_quadrant=4 ccr_top=1 --estimate $(CELL_ESTIMATE) \
	  --run $(CELL_RUNS) --split $(if $(CELL_DEF),--def $(CELL_DEF)) $(if $(CELL_SYNTH),--synth $(CELL_SYNTH)) \
	  --report $(CHECK_DIR)/cell_accounting.rst

.PHONY: cell-accounting

# SCAN SHIFT
# The chains are traced in the stitched netlists and flushed with a random pattern in shift
# mode. Cells come from Liberty, whose flops update together behind a zero-delay clock tree,
# where the kit's own models can lose a bit.
SHIFT_DIR = $(CHECK_DIR)/shift
SHIFT_CELL_LIB = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SHIFT_TABLE ?= $(SHIFT_DIR)/chains.hex

$(SHIFT_DIR)/chains.hex: $(LAYOUT_NETLISTS) scripts/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py --netlist $(LAYOUT_NETLISTS) --table $@ --report $(SHIFT_DIR)/chains.rpt

$(SHIFT_DIR)/cells.v: $(SHIFT_CELL_LIB)
	@mkdir -p $(@D)
	@TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(@D)/cells.log 2>&1 \
	  || { tail -n 20 $(@D)/cells.log; exit 1; }

$(SHIFT_DIR)/files.f: $(SHIFT_DIR)/cells.v $(LAYOUT_NETLISTS) tests/ccr_shift_tb.sv tests/models/sg13g2_slgcp_1.v
	@printf '%s\n' +define+FUNCTIONAL $(SHIFT_DIR)/cells.v tests/models/sg13g2_slgcp_1.v $(CHECK_SRAM_MODELS) \
	  $(LAYOUT_NETLISTS) tests/ccr_shift_tb.sv > $@

check-scan-shift: $(SHIFT_DIR)/files.f $(SHIFT_DIR)/chains.hex
	@echo "checks: scan shift through every chain"
	@$(CHECK_GATE_SIM) $(CHECK_SIM_CACHE) $(SHIFT_DIR)/cache -f $(SHIFT_DIR)/files.f --top ccr_shift_tb \
	  +chains=$(SHIFT_TABLE) > $(SHIFT_DIR)/shift.log 2>&1; \
	  status=$$?; grep -v ", 0 wrong$$" $(SHIFT_DIR)/shift.log | tail -n 25; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SHIFT_DIR)/shift.log)" = "SHIFT PASS" ]

# Spare flops whose clock and scan pins are tied stay off the chains. The netlists of
# tests/spares hold a quadrant module twice and a top: tied spare flops must pass, an untied
# spare flop and a stray flop must fail.
check-scan-exempt-selftest:
	$(PYTHON) tests/spares/selftest.py scan --out $(CHECK_DIR)/scan_exempt_selftest

.PHONY: check-scan-exempt-selftest

# UNKNOWN CONTROL OUTPUTS
# A short run from power-on reset through one frame, its dump, a quadrant restart and a bus
# reset, on the RTL, the synthesized netlists and the layout's. The layout's netlist has a clock
# tree, so it takes the cells from Liberty as the scan check does.
XCHECK_DIR = $(CHECK_DIR)/xcheck
XCHECK_ARGS ?=
XCHECK_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')
XCHECK_CELLS = $(CHECK_SRAM_MODELS) -v $(CHECK_CELLS_DIR)/verilog/sg13g2_udp.v -v $(CHECK_CELLS_DIR)/verilog/sg13g2_stdcell.v

$(XCHECK_DIR)/rtl.f: $(TOP_DESIGN) tests/ccr_xcheck_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(XCHECK_CELLS) $(XCHECK_RTL) tests/ccr_xcheck_tb.sv > $@

$(XCHECK_DIR)/synth.f: $(SYNTH_NETLISTS) tests/ccr_xcheck_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(XCHECK_CELLS) $(SYNTH_NETLISTS) tests/ccr_xcheck_tb.sv > $@

$(XCHECK_DIR)/layout.f: $(SHIFT_DIR)/cells.v $(LAYOUT_NETLISTS) tests/ccr_xcheck_tb.sv tests/models/sg13g2_slgcp_1.v
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(SHIFT_DIR)/cells.v tests/models/sg13g2_slgcp_1.v $(CHECK_SRAM_MODELS) \
	  $(LAYOUT_NETLISTS) tests/ccr_xcheck_tb.sv > $@

check-reset-x: $(XCHECK_DIR)/rtl.f $(XCHECK_DIR)/synth.f $(XCHECK_DIR)/layout.f
	@status=0; \
	for view in rtl synth layout; do \
	  run="$(CHECK_GATE_SIM)"; \
	  [ $$view = rtl ] && run="$(CHECK_RTL_SIM)"; \
	  $$run $(CHECK_SIM_CACHE) $(XCHECK_DIR)/cache -f $(XCHECK_DIR)/$$view.f --top ccr_xcheck_tb $(XCHECK_ARGS) \
	    > $(XCHECK_DIR)/$$view.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(tail -n 1 $(XCHECK_DIR)/$$view.log)" = "XCHECK PASS" ]; then \
	    echo "checks: control outputs known after reset, $$view: $$(tail -n 2 $(XCHECK_DIR)/$$view.log | head -n 1)"; \
	  else \
	    echo "checks: FAIL, control outputs after reset, $$view ($(XCHECK_DIR)/$$view.log)"; \
	    grep -m 12 "ns: \|FAIL\|ERROR" $(XCHECK_DIR)/$$view.log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# TOPMETAL2 SPACING AND CHANNELS
# The top's own scripts, on the layout that the checks read.
check-tm2:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) flow/scripts/check_tm2.py $(TOP_LAYOUT) --report $(CHECK_DIR)/tm2_spacing.rpt

check-channels:
	$(PYTHON) flow/scripts/check_channels.py --def $(TOP_DEF) --lef $(QUADRANT_VIEWS)/ccr_quadrant.lef

# QUADRANT SUPPLY FEED POINTS
# The quadrant's drop is fed at the top's TopMetal2 vias, listed in the part of its sign-off
# configuration that both speed grades include.
check-quadrant-sources:
	$(PYTHON) flow/scripts/quadrant_sources.py --def $(TOP_DEF) --lef $(QUADRANT_VIEWS)/ccr_quadrant.lef \
	  --check signoff/ccr_quadrant_common.toml

# SHARED TIE CELLS
# At most 8 pins a tie cell, the library's fanout limit, and no tie net across a row of SRAMs.
QUADRANT_DEF ?= $(if $(filter placed,$(CHECK_LAYOUT)),build/ccr_quadrant/place/ccr_quadrant.def,build/ccr_quadrant/final/ccr_quadrant.def)
TIE_LEFS = $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef $(CHECK_SRAM_DIR)/lef/$(CHECK_SRAM).lef $(QUADRANT_VIEWS)/ccr_quadrant.lef

check-ties:
	$(PYTHON) scripts/check_ties.py --def $(QUADRANT_DEF) --lef $(TIE_LEFS) --max-fanout 8
	$(PYTHON) scripts/check_ties.py --def $(TOP_DEF) --lef $(TIE_LEFS) --max-fanout 8

# SPARE CELLS
# The clusters of each level against its spare map: their mix, ties and open outputs, the
# distance around the macros from every register to a spare flop, and from the clock cell of
# every full cluster to a parent clock net with room. Both levels run even when one fails. The
# placed layouts have no clock tree, so there the clock parts are left out and the verdict says so.
SPARE_MAP_ccr_quadrant ?= flow/ccr_quadrant/spare_map.txt
SPARE_MAP_ccr_top ?= flow/ccr_top/spare_map.txt
SPARE_FLAGS = $(if $(filter placed,$(CHECK_LAYOUT)),--placed)
# A metal-only change names the spares that it uses in a file, one name a line, and the released
# DEF of the level (SPARE_USED_ccr_top, SPARE_BASE_ccr_top). Any other rewired spare fails, and
# so does a spare that moved or changed its master.
SPARE_USED_ccr_quadrant ?=
SPARE_USED_ccr_top ?=
SPARE_BASE_ccr_quadrant ?=
SPARE_BASE_ccr_top ?=
spare_change = $(if $(SPARE_USED_$(1)),--expect-used-file $(SPARE_USED_$(1))) $(if $(SPARE_BASE_$(1)),--base $(SPARE_BASE_$(1)))

check-spares:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(PYTHON) scripts/check_spares.py --def $(QUADRANT_DEF) --lef $(TIE_LEFS) --map $(SPARE_MAP_ccr_quadrant) \
	  --domains gclk $(SPARE_FLAGS) $(call spare_change,ccr_quadrant) --report $(CHECK_DIR)/spares_ccr_quadrant.rpt \
	  || status=1; \
	$(PYTHON) scripts/check_spares.py --def $(TOP_DEF) --lef $(TIE_LEFS) --map $(SPARE_MAP_ccr_top) \
	  --domains clk_core hclk clk_rd $(SPARE_FLAGS) $(call spare_change,ccr_top) --report $(CHECK_DIR)/spares_ccr_top.rpt \
	  || status=1; \
	exit $$status

# The small case of tests/spares with clusters added, once good, once for each fault, and with
# spares used as a change would use them
check-spares-selftest:
	$(PYTHON) tests/spares/selftest.py spares --out $(CHECK_DIR)/spares_selftest \
	  --lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef $(CHECK_SRAM_DIR)/lef/$(CHECK_SRAM).lef

.PHONY: check-spares-selftest

# MASKS OF A METAL-ONLY CHANGE
# The ECO top's GDS against the released top's, layer by layer: only Metal1 to Metal4 and Via1
# to Via3 may change, and only in the top cell. The ECO's GDS has no default, so the rule fails
# until MASK_ECO_GDS names it. The GDS cases of tests/masks are written by make_cases.py there.
MASK_BASE_GDS ?= build/ccr_top/final/ccr_top.gds
MASK_ALLOW = Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
mask_python = test -n "$(PYTHON_EXE)" || { echo "$@: PYTHON_EXE must name the Python with the klayout module"; exit 1; }

check-masks:
	@test -n "$(MASK_ECO_GDS)" || { echo "check-masks: MASK_ECO_GDS must name the ECO top's GDS"; exit 1; }
	@$(mask_python)
	@mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/check_masks.py --base $(MASK_BASE_GDS) --eco $(MASK_ECO_GDS) --top ccr_top \
	  --allow $(MASK_ALLOW) --report $(CHECK_DIR)/masks.rpt

check-masks-selftest:
	@$(mask_python)
	$(PYTHON_EXE) tests/masks/selftest.py --out $(CHECK_DIR)/masks_selftest

.PHONY: check-masks check-masks-selftest

# SIGN-OFF MARGINS
# The worst setup and hold slack of every mode and corner in each level's sign-off run, against
# the margins above. The selftest reads a report whose shift hold at the fast corner is 12 ps.
check-signoff-margins:
	$(PYTHON) scripts/check_signoff_margins.py --run $(SIGNOFF_QUADRANT) $(SIGNOFF_TOP) \
	  --setup-margin $(MARGIN_SETUP) --hold-margin $(MARGIN_HOLD) --report $(CHECK_DIR)/signoff_margins.rpt

check-signoff-margins-selftest:
	@mkdir -p build/selftest
	@! $(PYTHON) scripts/check_signoff_margins.py --run tests/margins/hold_short --setup-margin $(MARGIN_SETUP) \
	  --hold-margin $(MARGIN_HOLD) --report build/selftest/signoff_margins.rpt > build/selftest/signoff_margins.log 2>&1
	@grep -q "hold slack 0.012 ns in shift_fast_1p32V_m40C, under" build/selftest/signoff_margins.log
	@echo "check-signoff-margins: fails on a hold slack of 12 ps as it must"

# UNCLOCKED-PIN GATE
# The place stage's gate on tests/gate: the tied spare flops alone pass, and a register or a
# spare flop off the stage's list of tied ones fails.
gate_case = $(PYTHON) flow/scripts/check_reports.py --log tests/gate/$(1)/place.log --reports tests/gate/$(1) \
              --setup-report check_setup_spares.rpt --tied-spares tests/gate/$(1)/spare_flops.rpt

check-gate-selftest:
	@mkdir -p build/selftest
	@$(call gate_case,good) > build/selftest/gate_good.log 2>&1 || { cat build/selftest/gate_good.log; exit 1; }
	@! $(call gate_case,stray) > build/selftest/gate_stray.log 2>&1
	@grep -q 'unclocked u_dump.dmp_data\[14\]$$_DFF_PN0_/CLK' build/selftest/gate_stray.log
	@! $(call gate_case,untied) > build/selftest/gate_untied.log 2>&1
	@grep -q 'unclocked spare_c06_flop1/CLK' build/selftest/gate_untied.log
	@echo "unclocked-pin gate: passes 2 tied spare flops, fails a stray register and an untied spare flop"

# Two rows of quadrants (release 1.6): 30 um channels pass, a 50 um channel in the south row and
# overlapping rows fail.
check-channels-selftest:
	$(PYTHON) -B tests/channels/selftest.py --out $(CHECK_DIR)/channels_selftest

.PHONY: check-channels-selftest

# SELFTESTS
# Each own check that release 1.4, 1.5 or 1.6 added or changed, on its bad inputs, as CI runs them
OWN_CHECK_SELFTESTS = check-spares-selftest check-scan-exempt-selftest check-signoff-margins-selftest check-gate-selftest \
                      check-masks-selftest check-channels-selftest

own-check-selftests: $(OWN_CHECK_SELFTESTS)

.PHONY: own-check-selftests check-gate-selftest

# ALL
OWN_CHECKS = check-flat-timing check-clock-tree check-clock-slew check-crosstalk check-scan-shift check-reset-x check-tm2 check-channels \
             check-quadrant-sources check-ties check-spares check-signoff-margins

own-checks:
	@status=0; failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "own checks: all $(words $(OWN_CHECKS)) pass"; \
	else echo "own checks: FAIL in$$failed"; fi; \
	exit $$status

# Every check at each grade, on that grade's sign-off runs
own-checks-133 own-checks-150: own-checks-%:
	$(MAKE) --no-print-directory own-checks CHECK_LAYOUT=final CORE_PERIOD=$(GRADE_PERIOD_$*) \
	  CHECK_DIR=build/checks$(GRADE_SUFFIX_$*) SIGNOFF_QUADRANT=build/signoff/ccr_quadrant$(GRADE_SUFFIX_$*) \
	  SIGNOFF_TOP=build/signoff/ccr_top$(GRADE_SUFFIX_$*)

# and on the ECO top, with release 1.4's quadrant, its masks against release 1.4's top and its
# used spares named by the ECO stage's change list
ECO2_OWN_CHECKS = $(OWN_CHECKS) check-masks

own-checks-eco2-133 own-checks-eco2-150: own-checks-eco2-%:
	$(MAKE) --no-print-directory own-checks CHECK_LAYOUT=final CORE_PERIOD=$(GRADE_PERIOD_$*) \
	  CHECK_DIR=build/checks_eco2$(GRADE_SUFFIX_$*) SIGNOFF_QUADRANT=build/signoff/ccr_quadrant$(GRADE_SUFFIX_$*) \
	  SIGNOFF_TOP=build/signoff/ccr_top_eco2$(GRADE_SUFFIX_$*) TOP_BUILD=build/eco2/ccr_top \
	  TOP_DESIGN=designs/ccr_top_eco2.json OWN_CHECKS="$(ECO2_OWN_CHECKS)" MASK_ECO_GDS=build/eco2/ccr_top/final/ccr_top.gds \
	  SPARE_USED_ccr_top=build/eco2/ccr_top/reports/eco_spares.txt SPARE_BASE_ccr_top=build/ccr_top/final/ccr_top.def

# and on the derivative, with release 1.4's quadrant, the patched sources and the derivative's
# own spare map
own-checks-2x2-133 own-checks-2x2-150: own-checks-2x2-%:
	$(MAKE) --no-print-directory own-checks CHECK_LAYOUT=final CORE_PERIOD=$(GRADE_PERIOD_$*) \
	  CHECK_DIR=build/checks_2x2$(GRADE_SUFFIX_$*) SIGNOFF_QUADRANT=build/signoff/ccr_quadrant$(GRADE_SUFFIX_$*) \
	  SIGNOFF_TOP=build/signoff/ccr_top_2x2$(GRADE_SUFFIX_$*) TOP_BUILD=build/2x2/ccr_top \
	  TOP_DESIGN=designs/ccr_top_crossings.json SPARE_MAP_ccr_top=flow/ccr_top_2x2/spare_map.txt

.PHONY: check-signoff-margins check-signoff-margins-selftest own-checks own-checks-133 own-checks-150 own-checks-eco2-133 \
        own-checks-eco2-150 own-checks-2x2-133 own-checks-2x2-150 $(OWN_CHECKS) check-masks FORCE
