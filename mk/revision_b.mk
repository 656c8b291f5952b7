# ============================================================================
# revision_b.mk : RTL and reference netlist of revision B
# ============================================================================
# Revision B keeps revision A's change and adds the invalidate fold. Its
# RTL is a copy of its own under build/revision_b/rtl, so that revision A's
# copy and checks stay as they are.
REVISION_B_DIR     = build/revision_b
REVISION_B_PATCHES = eco/path_length_reserve.patch eco/invalidate_fold.patch

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------
# The patches are applied in turn to a fresh copy, which replaces the last
# one only when its contents differ.
.PHONY: revision-b-rtl
revision-b-rtl:
	rm -rf $(REVISION_B_DIR)/next
	mkdir -p $(REVISION_B_DIR)/next
	cp -r rtl $(REVISION_B_DIR)/next/
	for patch in $(REVISION_B_PATCHES); do \
	  patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(REVISION_B_DIR)/next < $$patch || exit 1; \
	done
	if diff -r -q $(REVISION_B_DIR)/next/rtl $(REVISION_B_DIR)/rtl > /dev/null 2>&1; then \
	  rm -rf $(REVISION_B_DIR)/next; \
	else \
	  rm -rf $(REVISION_B_DIR)/rtl; \
	  mv $(REVISION_B_DIR)/next/rtl $(REVISION_B_DIR)/rtl; \
	  rm -rf $(REVISION_B_DIR)/next; \
	fi

# ============================================================================
# Reference netlist
# ============================================================================
# The patched top goes through the grade top's own synthesis on the updated
# kit, with revision A's partition views as the macro. The netlist is the
# revision's reference for sign-off's equivalence and sizes.
METAL_B_WORK      = build/top_m8_metal_b
METAL_B_PARTITION = build/partition_m8_metal
metal_b_synth     = $(METAL_B_WORK)/synth/dfe_top.v
metal_b_sources   = $(patsubst rtl/%,$(abspath $(REVISION_B_DIR))/rtl/%,rtl/common/dfe_clock_gate.sv rtl/common/dfe_sync.sv \
                      $(sort $(wildcard rtl/top/*.sv)))

# Layout and timing scripts of revision B run on four threads.
THREADS_metal_b = 4

.PHONY: top_m8_metal_b-synth
top_m8_metal_b-synth: THREADS_top_m8 = $(THREADS_metal_b)
top_m8_metal_b-synth: revision-b-rtl
	$(call flow,top_m8,$(abspath $(metal_b_synth)) WORK_HOME=$(abspath $(METAL_B_WORK)) \
	  VERILOG_FILES="$(metal_b_sources)" PARTITION_VIEWS=$(abspath $(METAL_B_PARTITION))/abstract \
	  PARTITION_GDS=$(abspath $(METAL_B_PARTITION))/final/dfe_partition.gds)
	grep -q 'invalidate_written' $(metal_b_synth)

