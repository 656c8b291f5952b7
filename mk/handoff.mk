# ============================================================================
# handoff.mk : hand-off views of the ECO levels, grade and revision
# ============================================================================

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Each level's routed database, GDS and netlist come from its kit-update
# ECO, and the partition's abstract and Liberty are the views that the top
# ECO was built on. A % in a name stands for the corner (slow, typ, fast).
# Parasitics are copied where all three corners exist, and extracted from
# the database on the updated kit's rules otherwise.
HANDOFF_PARTITION_ODB     ?= $(ECO_DIR)/dfe_partition.odb
HANDOFF_PARTITION_GDS     ?= $(ECO_DIR)/dfe_partition.gds
HANDOFF_PARTITION_NETLIST ?= $(ECO_DIR)/dfe_partition.v
HANDOFF_PARTITION_SPEF    ?= $(TOP_ECO_VIEWS)/dfe_partition_%.spef
HANDOFF_PARTITION_LEF     ?= $(TOP_ECO_VIEWS)/dfe_partition.lef
HANDOFF_PARTITION_LIB     ?= $(TOP_ECO_VIEWS)/dfe_partition_%.lib

HANDOFF_TOP_DIR           ?= build/top_eco
HANDOFF_TOP_ODB           ?= $(HANDOFF_TOP_DIR)/dfe_top.odb
HANDOFF_TOP_GDS           ?= $(HANDOFF_TOP_DIR)/dfe_top.gds
HANDOFF_TOP_NETLIST       ?= $(HANDOFF_TOP_DIR)/dfe_top.v
HANDOFF_TOP_SPEF          ?= $(HANDOFF_TOP_DIR)/dfe_top_%.spef

# Both levels are timed and extracted on the updated kit. A top layout
# that still holds banned cells, such as the frozen one, links only with
# HANDOFF_TOP_PLATFORM set to the released platform.
HANDOFF_PLATFORM          ?= $(KIT_UPDATE)/platform/ihp-sg13g2
HANDOFF_TOP_PLATFORM      ?= $(HANDOFF_PLATFORM)
HANDOFF_RULES             ?= $(KIT_UPDATE)/openrcx/IHP_rcx_patterns.rules
HANDOFF_THREADS           ?= 2

# The eight-multiplier grade is built on the updated kit with no ECO, so its
# views come from the grade's own layouts. Its partition keeps the abstract,
# Liberty and corner parasitics of partition_m8-handoff, which the grade top
# was built on, and its top the corner parasitics of the flat timing check.
# A level without a NETLIST source has its netlist written from its routed
# database, because the flow's own netlist lacks the antenna diodes that
# the parasitics name.
HANDOFF_M8_PARTITION_ODB  ?= build/partition_m8/results/ihp-sg13g2/dfe_partition/base/6_final.odb
HANDOFF_M8_PARTITION_GDS  ?= build/partition_m8/final/dfe_partition.gds
HANDOFF_M8_PARTITION_SPEF ?= build/partition_m8/abstract/dfe_partition_%.spef
HANDOFF_M8_PARTITION_LEF  ?= build/partition_m8/abstract/dfe_partition.lef
HANDOFF_M8_PARTITION_LIB  ?= build/partition_m8/abstract/dfe_partition_%.lib

HANDOFF_M8_TOP_ODB        ?= build/top_m8/results/ihp-sg13g2/dfe_top/base/6_final.odb
HANDOFF_M8_TOP_GDS        ?= build/top_m8/final/dfe_top.gds
HANDOFF_M8_TOP_SPEF       ?= build/top_m8/parasitics/dfe_top_%.spef

# The metal-only revision's partition takes its database, GDS and views
# from its ECO, the views being those that the revised top reads. The
# revised top's database is the base top's, and its GDS and corner
# parasitics are those of make top_m8_metal.
HANDOFF_METAL_PARTITION_ODB  ?= build/partition_m8_metal/results/6_final.odb
HANDOFF_METAL_PARTITION_GDS  ?= build/partition_m8_metal/final/dfe_partition.gds
HANDOFF_METAL_PARTITION_SPEF ?= build/partition_m8_metal/abstract/dfe_partition_%.spef
HANDOFF_METAL_PARTITION_LEF  ?= build/partition_m8_metal/abstract/dfe_partition.lef
HANDOFF_METAL_PARTITION_LIB  ?= build/partition_m8_metal/abstract/dfe_partition_%.lib

HANDOFF_METAL_TOP_ODB        ?= build/top_m8/results/ihp-sg13g2/dfe_top/base/6_final.odb
HANDOFF_METAL_TOP_GDS        ?= build/top_m8_metal/final/dfe_top.gds
HANDOFF_METAL_TOP_SPEF       ?= build/top_m8_metal/parasitics/dfe_top_%.spef

handoff_sources = $(filter HANDOFF_PARTITION_% HANDOFF_TOP_% HANDOFF_PLATFORM HANDOFF_RULES,$(.VARIABLES))
handoff_inputs_partition = HANDOFF_PARTITION_ODB HANDOFF_PARTITION_GDS HANDOFF_PARTITION_NETLIST \
                           HANDOFF_PARTITION_LEF HANDOFF_PARTITION_LIB
handoff_inputs_top       = HANDOFF_TOP_ODB HANDOFF_TOP_GDS HANDOFF_TOP_NETLIST HANDOFF_PARTITION_LIB

handoff_sources_m8          = $(filter HANDOFF_M8_% HANDOFF_PLATFORM HANDOFF_RULES,$(.VARIABLES))
handoff_inputs_partition_m8 = HANDOFF_M8_PARTITION_ODB HANDOFF_M8_PARTITION_GDS HANDOFF_M8_PARTITION_LEF \
                              HANDOFF_M8_PARTITION_LIB
handoff_inputs_top_m8       = HANDOFF_M8_TOP_ODB HANDOFF_M8_TOP_GDS HANDOFF_M8_PARTITION_LIB

handoff_sources_m8_metal          = $(filter HANDOFF_METAL_% HANDOFF_PLATFORM HANDOFF_RULES,$(.VARIABLES))
handoff_inputs_partition_m8_metal = HANDOFF_METAL_PARTITION_ODB HANDOFF_METAL_PARTITION_GDS HANDOFF_METAL_PARTITION_LEF \
                                    HANDOFF_METAL_PARTITION_LIB
handoff_inputs_top_m8_metal       = HANDOFF_METAL_TOP_ODB HANDOFF_METAL_TOP_GDS HANDOFF_METAL_PARTITION_LIB

# ----------------------------------------------------------------------------
# Corners and libraries
# ----------------------------------------------------------------------------
handoff_corners  = slow typ fast
cell_corner_slow = slow_1p08V_125C
cell_corner_typ  = typ_1p20V_25C
cell_corner_fast = fast_1p32V_m40C
sram_corner_slow = slow_1p08V_125C
sram_corner_typ  = typ_1p20V_25C
sram_corner_fast = fast_1p32V_m55C

# Each hand-off folder holds one level under its module name.
level_name_partition            = PARTITION
level_name_top                  = TOP
level_name_partition_m8         = M8_PARTITION
level_name_top_m8               = M8_TOP
level_name_partition_m8_metal   = METAL_PARTITION
level_name_top_m8_metal         = METAL_TOP
level_module_partition_m8       = partition
level_module_top_m8             = top
level_module_partition_m8_metal = partition
level_module_top_m8_metal       = top

# $(call handoff_source,LEVEL,KIND), $(call handoff_design,LEVEL),
# $(call corner_files,NAME) and the Liberty of a level at one corner,
# $(call handoff_libs_LEVEL,CORNER)
handoff_source            = $(HANDOFF_$(level_name_$(1))_$(2))
handoff_design            = $(design_$(or $(level_module_$(1)),$(1)))
corner_files              = $(sort $(foreach corner,$(handoff_corners),$(subst %,$(corner),$(1))))
handoff_cells             = $(2)/lib/sg13g2_stdcell_$(cell_corner_$(1)).lib
handoff_libs_partition    = $(call handoff_cells,$(1),$(HANDOFF_PLATFORM)) $(call sram_libs,$(sram_corner_$(1)))
handoff_libs_top          = $(call handoff_cells,$(1),$(HANDOFF_TOP_PLATFORM)) $(subst %,$(1),$(HANDOFF_PARTITION_LIB))
handoff_libs_partition_m8 = $(handoff_libs_partition)
handoff_libs_top_m8       = $(call handoff_cells,$(1),$(HANDOFF_PLATFORM)) $(subst %,$(1),$(HANDOFF_M8_PARTITION_LIB))
handoff_libs_partition_m8_metal = $(handoff_libs_partition)
handoff_libs_top_m8_metal       = $(call handoff_cells,$(1),$(HANDOFF_PLATFORM)) $(subst %,$(1),$(HANDOFF_METAL_PARTITION_LIB))

handoff_logs = $(HANDOFF)/logs

# ============================================================================
# Steps of one level
# ============================================================================
# Every named source must exist: $(call handoff_require,VARIABLES)
define handoff_require
@missing=0; \
for entry in $(foreach name,$(1),$(foreach file,$(call corner_files,$($(name))),$(name)=$(file))); do \
  [ -f "$${entry#*=}" ] || { echo "handoff: $${entry#*=} is missing ($${entry%%=*})"; missing=1; }; \
done; \
[ $$missing -eq 0 ]
endef

define handoff_start
rm -rf $(HANDOFF)/$(1) $(handoff_logs)/$(1)
mkdir -p $(HANDOFF)/$(1) $(handoff_logs)/$(1)
cp $(call handoff_source,$(1),GDS) $(HANDOFF)/$(1)/$(call handoff_design,$(1)).gds
$(if $(call handoff_source,$(1),NETLIST),cp $(call handoff_source,$(1),NETLIST) $(HANDOFF)/$(1)/$(call handoff_design,$(1)).v,$(call handoff_netlist,$(1)))
endef

handoff_netlist = HANDOFF_DB=$(call handoff_source,$(1),ODB) HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(call handoff_design,$(1)).v \
  $(call layout_script,eco/handoff_netlist.tcl,$(HANDOFF_THREADS)) > $(handoff_logs)/$(1)/netlist.log 2>&1 \
  || { tail -20 $(handoff_logs)/$(1)/netlist.log; exit 1; }; grep '^handoff_netlist:' $(handoff_logs)/$(1)/netlist.log

# The partition ECO extracts only the frozen wiring, before its changes,
# so a level without parasitics of every corner is extracted here.
define handoff_parasitics
@if $(foreach file,$(call corner_files,$(call handoff_source,$(1),SPEF)),[ -f $(file) ] &&) true; then \
  $(foreach corner,$(handoff_corners),cp $(subst %,$(corner),$(call handoff_source,$(1),SPEF)) \
    $(HANDOFF)/$(1)/$(call handoff_design,$(1))_$(corner).spef &&) echo "handoff: parasitics of $(1) copied"; \
else \
  echo "handoff: $(call handoff_source,$(1),SPEF) lacks a corner, extracting from $(call handoff_source,$(1),ODB)"; \
  HANDOFF_DB=$(call handoff_source,$(1),ODB) HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_WORK=$(handoff_logs)/$(1) \
    HANDOFF_SPEF=$(HANDOFF)/$(1)/$(call handoff_design,$(1))_%.spef \
    $(call layout_script,eco/handoff_spef.tcl,$(HANDOFF_THREADS)) > $(handoff_logs)/$(1)/spef.log 2>&1 \
    || { tail -20 $(handoff_logs)/$(1)/spef.log; exit 1; }; \
fi
endef

# One OpenSTA session a mode, with the level's netlist, libraries and
# parasitics of every corner
define handoff_sdcs
@for suffix in "" _shift; do \
  name=$(call handoff_design,$(1))$$suffix; \
  SDC_NETLIST=$(HANDOFF)/$(1)/$(call handoff_design,$(1)).v SDC_DESIGN=$(call handoff_design,$(1)) \
    SDC_SOURCE=constraints/$$name.sdc SDC_OUT=$(HANDOFF)/$(1)/$$name.sdc \
    SDC_SPEF=$(HANDOFF)/$(1)/$(call handoff_design,$(1))_%.spef \
    SDC_LIBS_slow="$(call handoff_libs_$(1),slow)" SDC_LIBS_typ="$(call handoff_libs_$(1),typ)" \
    SDC_LIBS_fast="$(call handoff_libs_$(1),fast)" \
    sta -no_splash -exit scripts/standalone_sdc.tcl > $(handoff_logs)/$(1)/$$name.sdc.log 2>&1 \
    || { tail -20 $(handoff_logs)/$(1)/$$name.sdc.log; exit 1; }; \
  tail -1 $(handoff_logs)/$(1)/$$name.sdc.log; \
done
endef

# The timing views are written from the hand-off constraints of the
# functional mode, without their driving cells, one session a corner.
define handoff_views
grep -v '^set_driving_cell' $(HANDOFF)/$(1)/$(call handoff_design,$(1)).sdc > $(handoff_logs)/$(1)/views.sdc
@$(foreach corner,$(handoff_corners), \
  HANDOFF_DB=$(call handoff_source,$(1),ODB) HANDOFF_LIBS="$(call handoff_libs_$(1),$(corner))" \
    HANDOFF_SDC=$(handoff_logs)/$(1)/views.sdc HANDOFF_SPEF=$(HANDOFF)/$(1)/$(call handoff_design,$(1))_$(corner).spef \
    HANDOFF_NAME=$(call handoff_design,$(1))_$(corner) HANDOFF_LIB=$(HANDOFF)/$(1)/$(call handoff_design,$(1))_$(corner).lib \
    $(if $(filter slow,$(corner)),HANDOFF_LEF=$(HANDOFF)/$(1)/$(call handoff_design,$(1)).lef) \
    $(call layout_script,eco/handoff_views.tcl,$(HANDOFF_THREADS)) > $(handoff_logs)/$(1)/views_$(corner).log 2>&1 \
    || { tail -20 $(handoff_logs)/$(1)/views_$(corner).log; exit 1; };)
grep -h '^handoff_views:' $(handoff_logs)/$(1)/views_*.log
endef

define handoff_copy_views
cp $(call handoff_source,$(1),LEF) $(HANDOFF)/$(1)/$(call handoff_design,$(1)).lef
$(foreach corner,$(handoff_corners),cp $(subst %,$(corner),$(call handoff_source,$(1),LIB)) \
  $(HANDOFF)/$(1)/$(call handoff_design,$(1))_$(corner).lib;)
endef

# ----------------------------------------------------------------------------
# Constraints check
# ----------------------------------------------------------------------------
# A hand-off SDC must call no helper of the sign-off command and read alone
# in OpenSTA on the level's netlist and slow Liberty without a warning:
# $(call handoff_sdc_check,LEVEL,SDC,LOG)
handoff_sdc_check = CHECK_SDC=$(2) CHECK_NETLIST=$(HANDOFF)/$(1)/$(call handoff_design,$(1)).v CHECK_DESIGN=$(call handoff_design,$(1)) \
  CHECK_LIBS="$(call handoff_libs_$(1),slow)" sta -no_splash -exit scripts/handoff_sdc_check.tcl > $(3) 2>&1

define handoff_sdc_checks
@failed=0; \
for sdc in $(HANDOFF)/$(1)/*.sdc; do \
  log=$(handoff_logs)/$(1)/$$(basename $$sdc .sdc).check.log; \
  $(call handoff_sdc_check,$(1),$$sdc,$$log) || failed=1; \
  grep -E '^(PASS|FAIL)  ' $$log || { tail -5 $$log; failed=1; }; \
done; \
[ $$failed -eq 0 ]
endef

# ----------------------------------------------------------------------------
# Timing under the hand-off constraints
# ----------------------------------------------------------------------------
# The source constraints and their hand-off copy must give the same worst
# slack at every corner and leave the same endpoints unchecked, on the
# hand-off netlist and parasitics. The two sessions run side by side:
# $(call handoff_sdc_timing,LEVEL,SDC,LOG) and
# $(call handoff_sdc_compare,LEVEL,SOURCE,COPY,PREFIX)
handoff_sdc_timing = TIMING_SDC=$(2) TIMING_NETLIST=$(HANDOFF)/$(1)/$(call handoff_design,$(1)).v TIMING_DESIGN=$(call handoff_design,$(1)) \
  TIMING_SPEF=$(HANDOFF)/$(1)/$(call handoff_design,$(1))_%.spef TIMING_LIBS_slow="$(call handoff_libs_$(1),slow)" \
  TIMING_LIBS_typ="$(call handoff_libs_$(1),typ)" TIMING_LIBS_fast="$(call handoff_libs_$(1),fast)" \
  sta -no_splash -exit scripts/handoff_sdc_timing.tcl > $(3) 2>&1

handoff_sdc_compare = \
  { $(call handoff_sdc_timing,$(1),$(2),$(4).source.log) & source=$$!; \
    $(call handoff_sdc_timing,$(1),$(3),$(4).copy.log); copy=$$?; wait $$source && [ $$copy -eq 0 ]; } \
  && grep -E '^(slack|unchecked) ' $(4).source.log > $(4).source.txt \
  && grep -E '^(slack|unchecked) ' $(4).copy.log > $(4).copy.txt \
  && grep -q '^slack slow ' $(4).copy.txt && diff $(4).source.txt $(4).copy.txt > $(4).diff \
  && echo "PASS  timing      $(notdir $(3)) times as $(2), $$(grep '^slack slow' $(4).copy.txt | tr -s ' ')" \
  || { echo "FAIL  timing      $(notdir $(3)) times unlike $(2)"; head -8 $(4).diff 2>/dev/null; \
       tail -n 3 $(4).source.log $(4).copy.log; false; }

define handoff_sdc_timings
@failed=0; \
for sdc in $(HANDOFF)/$(1)/*.sdc; do \
  name=$$(basename $$sdc .sdc); \
  $(call handoff_sdc_compare,$(1),constraints/$$name.sdc,$$sdc,$(handoff_logs)/$(1)/$$name.timing) || failed=1; \
done; \
[ $$failed -eq 0 ]
endef

# ============================================================================
# Targets
# ============================================================================
# The partition copies the abstract and Liberty that the level above was
# built on, and the top writes its own from its database.
HANDOFF_LEVELS = partition top partition_m8 top_m8 partition_m8_metal top_m8_metal

.PHONY: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level) handoff-sdc-check-$(level)) handoff-m8 handoff-m8-metal

handoff-partition handoff-partition_m8 handoff-partition_m8_metal: handoff-%: $(KIT_UPDATE)/banned_cells.txt
	$(call handoff_require,$(handoff_inputs_$*))
	$(call handoff_start,$*)
	$(call handoff_copy_views,$*)
	$(call handoff_parasitics,$*)
	$(call handoff_sdcs,$*)
	$(call handoff_sdc_checks,$*)
	$(call handoff_sdc_timings,$*)

handoff-top handoff-top_m8 handoff-top_m8_metal: handoff-%: $(KIT_UPDATE)/banned_cells.txt
	$(call handoff_require,$(handoff_inputs_$*))
	$(call handoff_start,$*)
	$(call handoff_parasitics,$*)
	$(call handoff_sdcs,$*)
	$(call handoff_views,$*)
	$(call handoff_sdc_checks,$*)
	$(call handoff_sdc_timings,$*)

# The grade top's corner parasitics are extracted again whenever its routed
# layout is newer (grade_checks.mk).
handoff-top_m8: $(call corner_files,$(HANDOFF_M8_TOP_SPEF))

$(foreach level,$(HANDOFF_LEVELS),handoff-sdc-check-$(level)): handoff-sdc-check-%:
	$(call handoff_sdc_checks,$*)
	$(call handoff_sdc_timings,$*)

# Sources and checksums of a set of levels:
# $(call handoff_manifest,FOLDERS,SOURCES,SUFFIX)
define handoff_manifest
@{ $(foreach name,$(sort $(2)),echo "$(name) = $($(name))";) } > $(HANDOFF)/sources$(3).txt
cd $(HANDOFF) && sha256sum $(addsuffix /*,$(1)) > SHA256SUMS$(3)
ls -l $(addprefix $(HANDOFF)/,$(1))
endef

handoff-m8: handoff-partition_m8 handoff-top_m8
	$(call handoff_manifest,partition_m8 top_m8,$(handoff_sources_m8),_m8)

handoff-m8-metal: handoff-partition_m8_metal handoff-top_m8_metal
	$(call handoff_manifest,partition_m8_metal top_m8_metal,$(handoff_sources_m8_metal),_m8_metal)

handoff: handoff-partition handoff-top handoff-m8 handoff-m8-metal
	$(call handoff_manifest,partition top,$(handoff_sources))

# ----------------------------------------------------------------------------
# Faults of the constraints checks
# ----------------------------------------------------------------------------
# Each plants one fault in a copy of a partition's hand-off SDC, which
# make handoff-partition (or handoff-partition_m8) writes, and the check
# must fail on the item named. The grade's faults (fault-handoff_m8_NAME)
# run the same on the grade partition's SDC, in a folder of their own.
HANDOFF_FAULT_LEVEL ?= partition
HANDOFF_SDC_FAULTS   = handoff_sdc_helper handoff_sdc_unmatched handoff_sdc_uncertainty

fault_level_design = $(call handoff_design,$(HANDOFF_FAULT_LEVEL))
fault_level_sdc    = $(HANDOFF)/$(HANDOFF_FAULT_LEVEL)/$(fault_level_design).sdc

fault_item_handoff_sdc_helper    = helper
fault_item_handoff_sdc_unmatched = readback

.PHONY: $(foreach fault,$(HANDOFF_SDC_FAULTS),fault-$(fault) fault-$(subst handoff_,handoff_m8_,$(fault)))
fault-handoff_sdc_helper fault-handoff_sdc_unmatched: fault-%:
	@mkdir -p $(FAULTS)
	cp $(fault_level_sdc) $(FAULTS)/$*.sdc
	tclsh tests/faults/$*.tcl $(FAULTS)/$*.sdc
	@if $(call handoff_sdc_check,$(HANDOFF_FAULT_LEVEL),$(FAULTS)/$*.sdc,$(FAULTS)/$*.check.log); then \
	  echo "$* did not fail $(fault_item_$*)"; exit 1; \
	fi; \
	grep -m1 "^FAIL  $(fault_item_$*) " $(FAULTS)/$*.check.log || { tail -20 $(FAULTS)/$*.check.log; exit 1; }

fault-handoff_sdc_uncertainty:
	@mkdir -p $(FAULTS)
	cp $(fault_level_sdc) $(FAULTS)/handoff_sdc_uncertainty.sdc
	tclsh tests/faults/handoff_sdc_uncertainty.tcl $(FAULTS)/handoff_sdc_uncertainty.sdc
	@if ( $(call handoff_sdc_compare,$(HANDOFF_FAULT_LEVEL),constraints/$(fault_level_design).sdc,$(FAULTS)/handoff_sdc_uncertainty.sdc,$(FAULTS)/handoff_sdc_uncertainty) ) \
	     > $(FAULTS)/handoff_sdc_uncertainty.check.log 2>&1; then \
	  echo "handoff_sdc_uncertainty did not fail timing"; exit 1; \
	fi; \
	grep -m1 "^FAIL  timing " $(FAULTS)/handoff_sdc_uncertainty.check.log || { tail -20 $(FAULTS)/handoff_sdc_uncertainty.check.log; exit 1; }

$(foreach fault,$(HANDOFF_SDC_FAULTS),fault-$(subst handoff_,handoff_m8_,$(fault))): fault-handoff_m8_%:
	@$(MAKE) --no-print-directory fault-handoff_$* HANDOFF_FAULT_LEVEL=partition_m8 FAULTS=$(FAULTS)/handoff_m8
