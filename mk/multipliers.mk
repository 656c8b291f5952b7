# ============================================================================
# multipliers.mk : both levels synthesized at a multiplier count
# ============================================================================
# Each level is synthesized at MULTIPLIERS on the kit as released and on the
# updated kit, without layout, and its units are listed from the netlist.
# The updated kit is the platform copy of the kit update, as in the top
# ECO's reference synthesis. Every run has a work folder of its own, because
# the netlist is remade when the sources, constraints or script change, not
# when a setting does.
MULTIPLIERS_DIR   ?= build/multipliers
MULTIPLIER_COUNTS ?= 6 8
MULTIPLIER_KITS    = released updated

# The top reads the partition as a hardened block, through the frozen
# partition's views on the kit as released and the ECO partition's on the
# updated kit. The top's RTL has no multiplier parameter.
MULTIPLIERS_VIEWS_released ?= build/partition/abstract
MULTIPLIERS_VIEWS_updated  ?= $(TOP_ECO_VIEWS)

multipliers_platform_released =
multipliers_platform_updated  = PLATFORM_DIR=$(abspath $(kit_platform))
multipliers_cells_released    = $(installed_platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
multipliers_cells_updated     = $(kit_platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# $(call multipliers_views_LEVEL,KIT) and $(call multipliers_blocks_LEVEL,KIT)
multipliers_views_partition  =
multipliers_views_top        = PARTITION_VIEWS=$(abspath $(MULTIPLIERS_VIEWS_$(1)))
multipliers_blocks_partition =
multipliers_blocks_top       = --blocks $(MULTIPLIERS_VIEWS_$(1))/dfe_partition_slow.lib

multipliers_work = $(MULTIPLIERS_DIR)/$(1)-$(2)-$(3)

# $(call multipliers_run,LEVEL,KIT,COUNT): synthesis and unit table of one run
define multipliers_run
.PHONY: multipliers-$(1)-$(2)-$(3)
multipliers-$(1)-$(2)-$(3): $(if $(filter updated,$(2)),$(KIT_UPDATE)/banned_cells.txt)
	$$(MAKE) --no-print-directory $(1)-synth MULTIPLIERS=$(3) WORK_HOME=$$(abspath $$(call multipliers_work,$(1),$(2),$(3))) \
	  $$(multipliers_platform_$(2)) $$(call multipliers_views_$(1),$(2))
	$$(PYTHON) scripts/unit_size.py $$(call multipliers_work,$(1),$(2),$(3))/synth/$$(design_$(1)).v \
	  --cells $$(multipliers_cells_$(2)) $$(call multipliers_blocks_$(1),$(2)) \
	  > $$(call multipliers_work,$(1),$(2),$(3))/units.txt
	grep '^Total' $$(call multipliers_work,$(1),$(2),$(3))/units.txt
endef

$(foreach level,$(LEVELS),$(foreach kit,$(MULTIPLIER_KITS),$(foreach count,$(MULTIPLIER_COUNTS), \
  $(eval $(call multipliers_run,$(level),$(kit),$(count))))))

multipliers_runs = $(foreach level,$(LEVELS),$(foreach kit,$(MULTIPLIER_KITS),$(foreach count,$(MULTIPLIER_COUNTS), \
  multipliers-$(level)-$(kit)-$(count))))

# Every run, then the totals of each
.PHONY: multipliers
multipliers: $(multipliers_runs)
	@for run in $(patsubst multipliers-%,%,$(multipliers_runs)); do \
	  printf '%-24s %s\n' $$run "$$(grep '^Total' $(MULTIPLIERS_DIR)/$$run/units.txt | sed 's/  */ /g')"; \
	done
