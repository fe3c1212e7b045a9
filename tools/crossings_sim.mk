# FOUR-STATE SIMULATION OF THE HRESETN SKEW CASE
# Poppy runs eco/reset_crossings/skew_tb.sv on the mended copy and on release 1.5's. The mended
# copy must send the first QCMD alone. Release 1.5's must be seen to send the waiting write's
# 0x30 in its place, which shows that the case reaches the fault.

SKEW_DIR    ?= build/tb/crossings_skew
SKEW_COPIES  = reset_crossings partial_flags
SKEW_RTL     = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: crossings-skew-sim

crossings-skew-sim: crossings-source
	@mkdir -p $(SKEW_DIR)
	@for copy in $(SKEW_COPIES); do \
	  { echo "+define+FUNCTIONAL"; \
	    echo "$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"; \
	    echo "$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; \
	    echo "-v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	    echo "-v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	    for file in $(SKEW_RTL); do echo build/eco/$$copy/$$file; done; \
	    echo $(CROSSINGS_DIR)/skew_tb.sv; } > $(SKEW_DIR)/$$copy.f; \
	  $(POPPY) sim -f $(SKEW_DIR)/$$copy.f --top skew_tb --timescale 1ns/1ps --threads $(SIM_THREADS) \
	    --cache $(SKEW_DIR)/cache_$$copy --seed 1 > $(SKEW_DIR)/$$copy.log 2>&1 < /dev/null; \
	  echo $$? > $(SKEW_DIR)/$$copy.code; \
	done
	@[ "$$(cat $(SKEW_DIR)/reset_crossings.code)" = 0 ] && [ "$$(tail -n 1 $(SKEW_DIR)/reset_crossings.log)" = "SKEW PASS" ] \
	  || { echo "skew sim: the mended copy failed ($(SKEW_DIR)/reset_crossings.log)"; exit 1; }
	@[ "$$(cat $(SKEW_DIR)/partial_flags.code)" != 0 ] && grep -q 'took QCMD 0x30, expected 0x04' $(SKEW_DIR)/partial_flags.log \
	  || { echo "skew sim: release 1.5's copy did not send 0x30 ($(SKEW_DIR)/partial_flags.log)"; exit 1; }
	@grep -h 'clk_core side took' $(SKEW_DIR)/reset_crossings.log | sed 's/^/  mended:      /'
	@grep -h 'clk_core side took' $(SKEW_DIR)/partial_flags.log | head -n 1 | sed 's/^/  release 1.5: /'
	@echo "skew sim: PASS"
