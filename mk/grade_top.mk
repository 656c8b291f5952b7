# ============================================================================
# grade_top.mk : layout checks of the eight-multiplier grade top
# ============================================================================
# The grade top is laid out by the level targets top_m8-synth to
# top_m8-finish and top_m8-views, with flow/top_m8/config.mk. It reads the
# grade partition's abstract, timing views and GDS from build/partition_m8,
# where that level's own flow writes them.
results_top_m8 = build/top_m8/results/ihp-sg13g2/dfe_top/base
TOP_M8_DEF    ?= $(results_top_m8)/3_place.def
TOP_M8_EARLY  ?= $(or $(wildcard $(TOP_M8_DEF)),build/top_m8/synth/dfe_top.v)

partition_m8_views = $(foreach file,dfe_partition.lef dfe_partition_slow.lib dfe_partition_typ.lib \
  dfe_partition_fast.lib,build/partition_m8/abstract/$(file)) build/partition_m8/final/dfe_partition.gds

.PHONY: top_m8-partition-views floorplan-top_m8 early-top_m8 slack-top_m8

# Every view of the grade partition that the top's layout and sign-off read
top_m8-partition-views:
	@missing=0; \
	for file in $(partition_m8_views); do \
	  if [ -f $$file ]; then echo "found    $$file"; else echo "missing  $$file"; missing=1; fi; \
	done; \
	[ $$missing -eq 0 ]

# Floorplan, pins, keep-out, layers and scan chains of the grade die
floorplan-top_m8:
	$(call flow_check,top_m8,own-check CHECK_SCRIPT=scripts/top_floorplan.tcl \
	  CHECK_DEF=$(TOP_M8_DEF) CHECK_CONFIG=flow/top_m8/config.mk)

# Constraints and taps of the placed grade top, before routing
early-top_m8:
	signoff run signoff/dfe_top_m8.toml --early $(TOP_M8_EARLY) --out $(SIGNOFF)/dfe_top_m8-early

# Setup, hold and design rules of the routed grade top, between layouts
slack-top_m8: top_m8-partition-views
	signoff run signoff/dfe_top_m8.toml --only slack,electrical -j 4 --out $(SIGNOFF)/dfe_top_m8-slack

# Hold cells of the routed grade top against the specification's 10%, from
# the repair's own counts in the stage logs
logs_top_m8 = build/top_m8/logs/ihp-sg13g2/dfe_top/base

.PHONY: hold-buffers-top_m8
hold-buffers-top_m8:
	$(call flow_check,top_m8,own-check CHECK_SCRIPT=scripts/hold_buffers.tcl \
	  CHECK_DEF=build/top_m8/final/dfe_top.def CHECK_LOGS="$(logs_top_m8)/[2-6]_*.log")
