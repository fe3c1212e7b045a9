# RTL CHECKS
# tests/ccr_rtl_tb.sv wraps the pin testbench with checks on signals inside the RTL. It is
# built in Verilator on the RTL alone and runs every plusargs entry of design.json.

RTL_CHECKS_DIR     ?= build/tb/rtl_checks
RTL_CHECKS_THREADS ?= 4
RTL_CHECKS_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL_CHECKS_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: rtl-checks
rtl-checks: $(RTL_CHECKS_DIR)/obj/bench
	@status=0; \
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(RTL_CHECKS_DIR)/runs.txt; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	  timeout 120 $(RTL_CHECKS_DIR)/obj/bench $$args +period_ns=7.5 > $(RTL_CHECKS_DIR)/$$name.log 2>&1 < /dev/null; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $(RTL_CHECKS_DIR)/$$name.log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(RTL_CHECKS_DIR)/$$name.log; then \
	    printf 'PASS  %s\n' "$$args"; \
	  else \
	    printf 'FAIL  %-48s (%s)\n' "$$args" "$(RTL_CHECKS_DIR)/$$name.log"; \
	    status=1; \
	  fi; \
	done < $(RTL_CHECKS_DIR)/runs.txt; \
	exit $$status

$(RTL_CHECKS_DIR)/obj/bench: design.json tb/ccr_tb.sv $(wildcard tb/*.svh) tests/ccr_rtl_tb.sv
	@mkdir -p $(RTL_CHECKS_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -DFUNCTIONAL --x-initial unique --x-assign unique -j $(RTL_CHECKS_THREADS) \
	  --Mdir $(RTL_CHECKS_DIR)/obj --top-module ccr_rtl_tb -o bench -Itb \
	  $(RTL_CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(RTL_CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(RTL_CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  $(RTL_CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(RTL_CHECKS_RTL) tb/ccr_tb.sv tests/ccr_rtl_tb.sv > $(RTL_CHECKS_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(RTL_CHECKS_DIR)/build.log; exit 1; }
