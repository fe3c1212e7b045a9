# RELEASE 1.7: THE RESET CROSSINGS MENDED
# The mend and its tests are patches to a copy of release 1.5's patched sources, applied in
# order after release 1.5's. Both tops of the release are laid out anew from this copy.

CROSSINGS_DIR = eco/reset_crossings
CROSSINGS_SOURCE = build/eco/reset_crossings
CROSSINGS_PATCHES = $(addprefix $(CROSSINGS_DIR)/,rtl.patch tb.patch)

.PHONY: crossings-source crossings-bench crossings-unmended-source crossings-bench-selftest \
        crossings-proof crossings-proof-selftest crossings-checks

include tools/crossings_sim.mk

# PATCHED SOURCES
# Files whose content did not change keep their dates, so nothing downstream runs again.
crossings-source: eco2-source
	@rm -rf $(CROSSINGS_SOURCE).new && mkdir -p $(CROSSINGS_SOURCE).new $(CROSSINGS_SOURCE)
	@cp -r $(ECO2_SOURCE)/. $(CROSSINGS_SOURCE).new/
	@for patch in $(CROSSINGS_PATCHES); do \
	  patch -p1 -s -N --fuzz=0 --no-backup-if-mismatch -r - -d $(CROSSINGS_SOURCE).new < $$patch \
	    || { echo "crossings: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete $(CROSSINGS_SOURCE).new/ $(CROSSINGS_SOURCE)/
	@rm -rf $(CROSSINGS_SOURCE).new
	@echo "crossings: sources patched in $(CROSSINGS_SOURCE)"

# The patched model's own tests, and the patched bench on the mended RTL
crossings-bench: crossings-source
	$(PYTHON) -B $(CROSSINGS_SOURCE)/model/test_model.py
	signoff run signoff/ccr_top.toml --only lock,design,bench --out build/signoff/crossings_bench

# BENCH ON THE UNMENDED RTL
# Release 1.5's copy with this release's other patches and without the mend, and a design file
# and configuration for it written beside the copy. Every run must fail, and fail first on a
# read after power-on reset.
CROSSINGS_UNMENDED = build/eco/crossings_unmended
CROSSINGS_UNMENDED_PATCHES = $(filter-out $(CROSSINGS_DIR)/rtl.patch,$(CROSSINGS_PATCHES))
CROSSINGS_UNMENDED_OUT = build/signoff/crossings_unmended

crossings-unmended-source: eco2-source
	@rm -rf $(CROSSINGS_UNMENDED) && mkdir -p $(CROSSINGS_UNMENDED)/source
	@cp -r $(ECO2_SOURCE)/. $(CROSSINGS_UNMENDED)/source/
	@for patch in $(CROSSINGS_UNMENDED_PATCHES); do \
	  patch -p1 -s -N --fuzz=0 --no-backup-if-mismatch -r - -d $(CROSSINGS_UNMENDED)/source < $$patch \
	    || { echo "crossings: $$patch does not apply to release 1.5's copy"; exit 1; }; \
	done
	@$(PYTHON) -B scripts/eco_design.py --design design.json --source $(CROSSINGS_UNMENDED)/source \
	  --plusargs eco/partial_flags/plusargs.txt --output $(CROSSINGS_UNMENDED)/design.json > /dev/null
	@sed 's#^design = .*#design = "$(CROSSINGS_UNMENDED)/design.json"#' signoff/ccr_top.toml \
	  > $(CROSSINGS_UNMENDED)/ccr_top.toml
	@echo "crossings: unmended sources in $(CROSSINGS_UNMENDED)/source"

# The first failure of every run comes at the first reset, so the resets later in a run are
# counted too, and both STATUS and ZONE_ACT must fail after one of them.
crossings_later = awk '/BENCH FAIL: $(1)[^ ]* read .* after por_n rose/ { time = $$0; sub(/.*[(]at /, "", time); if (time + 0 > 1000) n++ } END { print n + 0 }'

crossings-bench-selftest: crossings-unmended-source
	@signoff run $(CROSSINGS_UNMENDED)/ccr_top.toml --only lock,design,bench -j 4 --out $(CROSSINGS_UNMENDED_OUT) \
	  > $(CROSSINGS_UNMENDED)/signoff.log 2>&1 || true
	@grep -q '^FAIL  bench' $(CROSSINGS_UNMENDED)/signoff.log \
	  || { echo "crossings selftest: no failed bench ($(CROSSINGS_UNMENDED)/signoff.log)"; exit 1; }
	@expected=$$($(PYTHON) -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(CROSSINGS_UNMENDED)/design.json); \
	runs=0; status=0; later_status=0; later_zone=0; \
	for log in $(CROSSINGS_UNMENDED_OUT)/bench/run.*.log; do \
	  runs=$$((runs + 1)); \
	  first=$$(grep -m 1 'BENCH FAIL' "$$log"); \
	  status_later=$$($(call crossings_later,STATUS) "$$log"); \
	  zone_later=$$($(call crossings_later,ZONE_ACT) "$$log"); \
	  later_status=$$((later_status + status_later)); \
	  later_zone=$$((later_zone + zone_later)); \
	  case "$$first" in \
	    *"after por_n rose"*) \
	      printf 'FAIL  %s, at later resets STATUS %d and ZONE_ACT %d\n      %s\n' \
	        "$$(basename "$$log" .log)" $$status_later $$zone_later "$$first";; \
	    "") echo "crossings selftest: $$log passed on the unmended RTL"; status=1;; \
	    *) echo "crossings selftest: $$log failed first on another check: $$first"; status=1;; \
	  esac; \
	done; \
	[ $$runs -eq $$expected ] || { echo "crossings selftest: $$runs run logs, expected $$expected"; status=1; }; \
	[ $$later_status -gt 0 ] && [ $$later_zone -gt 0 ] \
	  || { echo "crossings selftest: STATUS or ZONE_ACT never failed after a later reset"; status=1; }; \
	[ $$status -eq 0 ] && echo "crossings selftest: PASS, all $$runs runs fail on the unmended RTL"; \
	exit $$status

# FORMAL CHECK OF THE CAPTURES
# capture_check.sby proves the mended copy's slave (mended), reaches its covers (reach) and must
# fail on release 1.5's (unmended). Only PASS passes the proof, so a time-out, an error or an
# undecided property fails it. The selftest wants every assertion failed with a trace.
CROSSINGS_FORMAL = build/formal/crossings
CROSSINGS_ASSERTS = qcmd_no_load commit_no_load qcmd_hold_kept commit_hold_kept qcmd_no_restart commit_no_restart

crossings_sby = sby -f -d $(CROSSINGS_FORMAL)/$(1) $(CROSSINGS_DIR)/capture_check.sby $(1) \
                  > $(CROSSINGS_FORMAL)/$(1).log 2>&1 < /dev/null
crossings_verdict = $$(cut -d ' ' -f 1 $(CROSSINGS_FORMAL)/$(1)/status 2>/dev/null)

crossings-proof: crossings-source
	@mkdir -p $(CROSSINGS_FORMAL)
	@for task in mended reach; do \
	  $(call crossings_sby,$$task); \
	  verdict=$(call crossings_verdict,$$task); \
	  if [ "$$verdict" != PASS ]; then \
	    echo "crossings proof: $$task ended $${verdict:-with no verdict} ($(CROSSINGS_FORMAL)/$$task.log)"; exit 1; \
	  fi; \
	  grep -h 'summary: engine' $(CROSSINGS_FORMAL)/$$task.log | sed 's/^.*summary: /  '"$$task"': /'; \
	done
	@echo "crossings proof: PASS"

crossings-proof-selftest: eco2-source
	@mkdir -p $(CROSSINGS_FORMAL)
	@$(call crossings_sby,unmended) || true
	@verdict=$(call crossings_verdict,unmended); [ "$$verdict" = FAIL ] \
	  || { echo "crossings proof selftest: unmended ended $${verdict:-with no verdict}, expected FAIL"; exit 1; }
	@for name in $(CROSSINGS_ASSERTS); do \
	  grep -q "failed assertion capture_check.$$name at" $(CROSSINGS_FORMAL)/unmended/FAIL \
	    || { echo "crossings proof selftest: $$name did not fail on the unmended RTL"; exit 1; }; \
	done
	@ls $(CROSSINGS_FORMAL)/unmended/engine_0/trace*.vcd > /dev/null 2>&1 \
	  || { echo "crossings proof selftest: no counterexample trace"; exit 1; }
	@grep -h 'failed assertion' $(CROSSINGS_FORMAL)/unmended/FAIL | sort -u | sed 's/^ */  /'
	@echo "crossings proof selftest: PASS, the unmended RTL fails every assertion with a trace"

# ALL OF THE TESTS OF THE MEND
# The patched model's tests, the proof and its selftest, the skew case in the simulator, the
# bench on the unmended RTL and the checks inside the mended RTL on all twelve runs, as CI runs
# them. Sign-off's bench on the mended copy is make bench.
CROSSINGS_RTL_CHECKS = $(MAKE) --no-print-directory -f tests/partial_flags.mk ECO2_SOURCE=$(CROSSINGS_SOURCE) \
                         ECO2_DESIGN=designs/ccr_top_crossings.json ECO2_CHECKS_DIR=build/crossings/checks

crossings-checks: crossings-source
	$(PYTHON) -B $(CROSSINGS_SOURCE)/model/test_model.py
	$(MAKE) --no-print-directory crossings-proof crossings-proof-selftest crossings-skew-sim crossings-bench-selftest
	$(CROSSINGS_RTL_CHECKS) eco2-rtl-checks eco2-rtl-checks-selftest
