# RELEASE 1.7: THE RESET CROSSINGS MENDED
# The mend and its tests are patches to a copy of release 1.5's patched sources, applied in
# order after release 1.5's. Both tops of the release are laid out anew from this copy.

CROSSINGS_DIR = eco/reset_crossings
CROSSINGS_SOURCE = build/eco/reset_crossings
CROSSINGS_PATCHES = $(addprefix $(CROSSINGS_DIR)/,rtl.patch)

.PHONY: crossings-source crossings-bench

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
