NUM_CORES ?= 8

# SYNTHESIS
SYNTH_RUN = gatesyn tools/synth.tcl

# PLACE AND ROUTE
PNR_RUN = laypnr -threads $(NUM_CORES) -no_init -no_splash -exit
# The tree builder spends skew on timing unless bounded, and takes its bounds on skew and
# register clock slew as options of its own.
export CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)

# Settings that only the router has, sourced by the floorplan stage of both levels
export FLOORPLAN_HOOK_TCL = tools/hooks/floorplan.tcl
# and the crosstalk terms under which the ECO of both levels repairs
export CROSSTALK_HOOK_TCL = tools/hooks/crosstalk.tcl
TOOL_HOOK_FILES = $(FLOORPLAN_HOOK_TCL)

# With some end short of the hold margin, the repair would also pad every end that meets it
# narrowly (2,558 delay cells for 9 such ends at the top). Without padding, only the ends that
# miss the margin are repaired.
export HOLD_TOOL_ARGS = -hold_missed_only

# EQUIVALENCE
EQ_TOOL_FILES = tools/eqcheck.yaml.in
comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIB_LIST = $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIB_FILES) $(MACRO_SLOW_LIB_FILES),'$(lib)'))
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# path of its folder with the inputs one level below.
define equiv_run
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES) $(MACRO_SLOW_LIB_FILES),--lib $(lib)) \
	  --remove-port $(SCAN_OUT_PORT) --findings $(EQ_DIR)/in/ref.findings \
	  -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	@$(PYTHON) flow/scripts/remove_port.py --port $(SCAN_OUT_PORT) $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@sed -e 's|@TOP@|$(DESIGN_NAME)|g' -e "s|@LIBS@|$(EQ_LIB_LIST)|" \
	  -e 's|@CLOCKS@|$(EQ_CLOCKS)|' -e 's|@SCAN_ENABLE@|$(SCAN_ENABLE_PORT)|' -e 's|@THREADS@|$(NUM_CORES)|' \
	  -e 's|@WALL@|$(EQ_WALL_S)|' tools/eqcheck.yaml.in > $(EQ_DIR)/job.yaml
	@cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -n 20 eqcheck.log; exit 1; }
	@grep -h "Verdict" $(EQ_DIR)/eqcheck.log | cut -c1-120
endef
