# RELEASE 1.5 BENCH CHECKS
# On the patched sources that make eco2-source writes to build/eco/partial_flags.

ECO2_SOURCE      ?= build/eco/partial_flags
ECO2_DESIGN      ?= designs/ccr_top_eco2.json
ECO2_CHECKS_DIR  ?= build/eco2/checks
ECO2_THREADS     ?= 4
ECO2_KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO2_RTL          = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO2_KIT_FILES    = $(ECO2_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(ECO2_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(ECO2_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                    $(ECO2_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
ECO2_VERILATOR    = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                    -Wno-SPECIFYIGN -DFUNCTIONAL --x-initial unique --x-assign unique -j $(ECO2_THREADS)

# A run passes on a BENCH PASS line with no BENCH FAIL line. The checks inside the RTL print
# their edge counts after the bench's last line.
define eco2_run
timeout 300 $(1) $(2) +period_ns=7.5 > $(3) 2>&1 < /dev/null; \
code=$$?; \
[ $$code -eq 0 ] && grep -qx 'BENCH PASS' $(3) && ! grep -q 'BENCH FAIL' $(3)
endef

.PHONY: eco2-locked-bench eco2-locked-selftest eco2-rtl-checks eco2-rtl-checks-selftest

$(ECO2_SOURCE)/rtl/ccr_top.sv:
	@echo "eco2: no patched sources in $(ECO2_SOURCE); run make eco2-source first"; exit 1

# LOCKED BENCH ON THE PATCHED RTL
# Only the two checks that the patched bench replaces may fail, and both must. The locked bench
# stops a run at its 20th error, so a run with many PARTIAL frames is judged only up to there.
ECO2_LOCKED_DIR = $(ECO2_CHECKS_DIR)/locked

$(ECO2_LOCKED_DIR)/obj/bench: $(ECO2_SOURCE)/rtl/ccr_top.sv tb/ccr_tb.sv $(wildcard tb/*.svh)
	@mkdir -p $(ECO2_LOCKED_DIR)
	$(ECO2_VERILATOR) --Mdir $(ECO2_LOCKED_DIR)/obj --top-module ccr_tb -o bench -Itb $(ECO2_KIT_FILES) \
	  $(addprefix $(ECO2_SOURCE)/,$(ECO2_RTL)) tb/ccr_tb.sv > $(ECO2_LOCKED_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(ECO2_LOCKED_DIR)/build.log; exit 1; }

eco2-locked-bench: $(ECO2_LOCKED_DIR)/obj/bench
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(ECO2_LOCKED_DIR)/runs.txt
	@while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	  $(call eco2_run,$(ECO2_LOCKED_DIR)/obj/bench,$$args,$(ECO2_LOCKED_DIR)/$$name.log) || true; \
	done < $(ECO2_LOCKED_DIR)/runs.txt
	@python3 -B tests/locked_failures.py $(ECO2_LOCKED_DIR)/runs.txt $(ECO2_LOCKED_DIR)

# The judge of those logs on four sets of logs: the replaced checks failing alone passes, and
# another failure, a run with no closing line, or no failure of a replaced check fails.
ECO2_JUDGE_CASES = tests/locked_failures

eco2-locked-selftest:
	@python3 -B tests/locked_failures.py $(ECO2_JUDGE_CASES)/replaced/runs.txt $(ECO2_JUDGE_CASES)/replaced \
	  > /dev/null || { echo "locked-failures selftest: the replaced checks alone were refused"; exit 1; }
	@for bad in other unreplaced cut; do \
	  if python3 -B tests/locked_failures.py $(ECO2_JUDGE_CASES)/$$bad/runs.txt $(ECO2_JUDGE_CASES)/$$bad \
	       > /dev/null; then \
	    echo "locked-failures selftest: the $$bad logs were accepted"; exit 1; \
	  fi; \
	done
	@echo "locked-failures selftest: PASS"

# PATCHED BENCH WITH THE CHECKS INSIDE THE RTL
# Every run of the release 1.5 design file, PARTIAL checked on every status beat.
ECO2_RTL_DIR = $(ECO2_CHECKS_DIR)/rtl_checks

$(ECO2_RTL_DIR)/obj/bench: $(ECO2_SOURCE)/rtl/ccr_top.sv $(ECO2_SOURCE)/tb/ccr_tb.sv \
                           $(wildcard $(ECO2_SOURCE)/tb/*.svh) $(ECO2_SOURCE)/tests/ccr_rtl_tb.sv
	@mkdir -p $(ECO2_RTL_DIR)
	$(ECO2_VERILATOR) --Mdir $(ECO2_RTL_DIR)/obj --top-module ccr_rtl_tb -o bench -I$(ECO2_SOURCE)/tb \
	  $(ECO2_KIT_FILES) $(addprefix $(ECO2_SOURCE)/,$(ECO2_RTL)) $(ECO2_SOURCE)/tb/ccr_tb.sv \
	  $(ECO2_SOURCE)/tests/ccr_rtl_tb.sv > $(ECO2_RTL_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(ECO2_RTL_DIR)/build.log; exit 1; }

eco2-rtl-checks: $(ECO2_RTL_DIR)/obj/bench
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(ECO2_DESIGN) > $(ECO2_RTL_DIR)/runs.txt
	@status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/ *+cases=[^ ]*//' | tr -d '+' | tr ' =' '_-'); \
	  if $(call eco2_run,$(ECO2_RTL_DIR)/obj/bench,$$args,$(ECO2_RTL_DIR)/$$name.log); then \
	    printf 'PASS  %s\n' "$$args"; \
	  else \
	    printf 'FAIL  %-60s (%s)\n' "$$args" "$(ECO2_RTL_DIR)/$$name.log"; \
	    status=1; \
	  fi; \
	done < $(ECO2_RTL_DIR)/runs.txt; \
	exit $$status

# The partial run must reach both sides of each edge. Played on the workload's schedule, which
# has no command near an edge, the run must fail on that alone.
ECO2_EDGELESS = $(ECO2_RTL_DIR)/edgeless

eco2-rtl-checks-selftest: $(ECO2_RTL_DIR)/obj/bench
	@rm -rf $(ECO2_EDGELESS) && mkdir -p $(ECO2_EDGELESS)
	@for kind in sched frames exp; do \
	  cp $(ECO2_SOURCE)/tests/cases/workload_$$kind.hex $(ECO2_EDGELESS)/partial_$$kind.hex; \
	done
	@timeout 300 $(ECO2_RTL_DIR)/obj/bench +test=partial +cases=$(ECO2_EDGELESS) +period_ns=7.5 \
	  > $(ECO2_EDGELESS)/run.log 2>&1 < /dev/null || true
	@grep -qx 'BENCH PASS' $(ECO2_EDGELESS)/run.log \
	  || { echo "rtl-checks selftest: the workload failed on its own"; exit 1; }
	@failures=$$(grep 'BENCH FAIL' $(ECO2_EDGELESS)/run.log); \
	if [ "$$(echo "$$failures" | grep -c ' never ')" -ne 16 ] || echo "$$failures" | grep -qv ' never '; then \
	  echo "rtl-checks selftest: expected the 16 missing edges alone, got:"; echo "$$failures"; exit 1; \
	fi
	@echo "rtl-checks selftest: PASS"

# HAND-MADE FAULTS
# Each fault of tests/partial_mutants.txt in a copy of the patched sources, with every run of the
# design file and the checks inside the RTL. A fault must fail where the list says. About two
# minutes a fault.
ECO2_FAULTS_DIR = $(ECO2_CHECKS_DIR)/faults

.PHONY: eco2-hand-mutants
eco2-hand-mutants: $(ECO2_SOURCE)/rtl/ccr_top.sv
	python3 -B tests/partial_mutants.py --faults tests/partial_mutants.txt --source $(ECO2_SOURCE) \
	  --design $(ECO2_DESIGN) --out $(abspath $(ECO2_FAULTS_DIR)) --threads $(ECO2_THREADS) $(FAULTS)
