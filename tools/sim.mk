# FOUR-STATE SIMULATION OF THE TESTBENCH
# Poppy runs every plusargs entry of design.json, as sign-off does in Verilator. An entry
# that asks Verilator for a random start gets Poppy's random two-state start of the DUT.
# SIM_DESIGN names another design file, such as release 1.5's designs/ccr_top_eco2.json,
# whose RTL, bench files, include folders and runs are then taken.

POPPY         ?= poppy
SIM_THREADS   ?= 4
SIM_DESIGN    ?= design.json
SIM_DIR       ?= build/tb/poppy
SIM_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
sim_field      = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(1)))' $(SIM_DESIGN))
SIM_RTL        = $(call sim_field,d["files"])
SIM_BENCH_TOP  = $(call sim_field,d["bench"]["files"])
SIM_INC        = $(call sim_field,d["bench"]["inc"])
SIM_BENCH      = $(SIM_BENCH_TOP) $(foreach dir,$(SIM_INC),$(wildcard $(dir)/*.svh))

.PHONY: sim
sim: $(SIM_DIR)/files.f
	@status=0; \
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(SIM_DESIGN) > $(SIM_DIR)/runs.txt; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/ *+cases=[^ ]*//' | tr -d '+' | tr ' =' '_-'); \
	  seed=$$(echo "$$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  seed=$${seed:-1}; \
	  start=""; \
	  case "$$args" in *rand+reset*) start="--two-state=random:$$seed --two-state-module ccr_top";; esac; \
	  begin=$$(date +%s.%N); \
	  $(POPPY) sim -f $(SIM_DIR)/files.f --top ccr_tb --timescale 1ns/1ps \
	    --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache --seed $$seed $$start \
	    $$args +period_ns=7.5 > $(SIM_DIR)/$$name.log 2>&1 < /dev/null; \
	  code=$$?; \
	  took=$$(awk "BEGIN { print $$(date +%s.%N) - $$begin }"); \
	  if [ $$code -eq 0 ] && [ "$$(tail -n 1 $(SIM_DIR)/$$name.log)" = "BENCH PASS" ]; then \
	    printf 'PASS  %-48s %6.1f s\n' "$$args" "$$took"; \
	  else \
	    printf 'FAIL  %-48s %6.1f s  (%s)\n' "$$args" "$$took" "$(SIM_DIR)/$$name.log"; \
	    status=1; \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$status

$(SIM_DIR)/files.f: $(SIM_DESIGN) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)
	@{ echo "+define+FUNCTIONAL"; \
	   for dir in $(SIM_INC); do echo "+incdir+$$dir"; done; \
	   echo "$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"; \
	   echo "$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; \
	   echo "-v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	   echo "-v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	   for file in $(SIM_RTL) $(SIM_BENCH_TOP); do echo $$file; done; } > $@
