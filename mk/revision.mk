# ============================================================================
# revision.mk : RTL and benches of the metal-only revision
# ============================================================================
# The grade's RTL stays as it is for the base layout. The revision's change
# is a patch that is applied to a copy under build/revision/rtl.
REVISION_DIR   = build/revision
REVISION_PATCH = eco/path_length_reserve.patch

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------
# The copy is replaced only when its contents change, so that its file times
# do not start a layout's synthesis again.
.PHONY: revision-rtl
revision-rtl:
	rm -rf $(REVISION_DIR)/next
	mkdir -p $(REVISION_DIR)/next
	cp -r rtl $(REVISION_DIR)/next/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(REVISION_DIR)/next < $(REVISION_PATCH)
	if diff -r -q $(REVISION_DIR)/next/rtl $(REVISION_DIR)/rtl > /dev/null 2>&1; then \
	  rm -rf $(REVISION_DIR)/next; \
	else \
	  rm -rf $(REVISION_DIR)/rtl; \
	  mv $(REVISION_DIR)/next/rtl $(REVISION_DIR)/rtl; \
	  rm -rf $(REVISION_DIR)/next; \
	fi

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
# The revision's design descriptions read the patched interpolator from the
# copy, and run the locked benches on the cases of tests/cases/revision.
REVISION_LEVELS           = partition_m8_metal top_m8_metal
design_partition_m8_metal = dfe_partition_m8_metal
design_top_m8_metal       = dfe_top_m8_metal
REVISION_BENCH_JOBS      ?= 3

.PHONY: $(foreach level,$(REVISION_LEVELS),bench-$(level))
$(foreach level,$(REVISION_LEVELS),bench-$(level)): bench-%: revision-rtl
	signoff run signoff/$(design_$*).toml --only lock,design,bench -j $(REVISION_BENCH_JOBS) \
	  --out $(SIGNOFF)/$(design_$*)-bench
