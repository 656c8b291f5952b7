# ============================================================================
# eco.mk : kit update and the partition ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Kit update
# ----------------------------------------------------------------------------
# The late kit release is written beside the installed kit, outside the
# project, and checked against the installed files.
KIT_UPDATE = build/kit_update

.PHONY: kit-update kit-check fault-kit_top_metal_scaled
kit-update:
	tclsh kit/update_kit.tcl -out $(KIT_UPDATE)
	$(MAKE) --no-print-directory kit-check

# A missing update is written first, so that the check also runs on a clean
# checkout, and an existing one is checked as it stands.
$(KIT_UPDATE)/banned_cells.txt:
	tclsh kit/update_kit.tcl -out $(KIT_UPDATE)

kit-check: $(KIT_UPDATE)/banned_cells.txt
	tclsh kit/check_kit.tcl -update $(KIT_UPDATE)

# A TopMetal1 table scaled with the lower metals must fail the check.
fault-kit_top_metal_scaled:
	rm -rf $(FAULTS)/kit_update
	mkdir -p $(FAULTS)/kit_update
	cp -a $(KIT_UPDATE)/platform $(KIT_UPDATE)/openrcx $(KIT_UPDATE)/banned_cells.txt $(FAULTS)/kit_update/
	tclsh tests/faults/kit_top_metal_scaled.tcl $(FAULTS)/kit_update
	if tclsh kit/check_kit.tcl -update $(FAULTS)/kit_update > $(FAULTS)/kit_top_metal_scaled.log; then \
	  echo "kit_top_metal_scaled did not fail rules_signoff"; exit 1; \
	fi
	grep "^FAIL  rules_signoff " $(FAULTS)/kit_top_metal_scaled.log

# ----------------------------------------------------------------------------
# Partition ECO for the kit update
# ----------------------------------------------------------------------------
# The routed partition is taken to the updated kit without a new layout:
# banned cells are replaced, timing is repaired with the updated views, and
# only the changed nets are routed again. The start layout is copied first,
# because sign-off compares the result with it. A second round repairs the
# first round's routed result on its own extracted wiring, since the first
# round can extract only the frozen wires of the nets that it keeps. Only the
# first round takes out the start layout's hold buffers, because the second
# would take out the ECO's own.
ECO_START ?= build/partition/final/dfe_partition.def
ECO_DIR   ?= build/partition_eco

kit_platform       = $(KIT_UPDATE)/platform/ihp-sg13g2
installed_platform = $(FLOW_HOME)/platforms/ihp-sg13g2
sram_views         = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_names         = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
sram_lefs          = $(foreach name,$(sram_names),$(sram_views)/lef/$(name).lef)
sram_libs          = $(foreach name,$(sram_names),$(sram_views)/lib/$(name)_$(1).lib)

# Pairs of the two-pair cells are ranked on the kit as released, which
# still times the banned cells.
eco_banned = BANNED_DEF=$(ECO_DIR)/start.def \
  BANNED_LEFS="$(installed_platform)/lef/sg13g2_tech.lef $(installed_platform)/lef/sg13g2_stdcell.lef $(sram_lefs)" \
  BANNED_LIBS="$(installed_platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call sram_libs,slow_1p08V_125C)" \
  BANNED_SDC=constraints/dfe_partition.sdc BANNED_RC=$(kit_platform)/setRC.tcl \
  BANNED_LIST=$(KIT_UPDATE)/banned_cells.txt BANNED_TABLE=$(ECO_DIR)/pairs.tsv

eco_settings = ECO_DEF=$(ECO_DIR)/start.def ECO_OUT=$(ECO_DIR) ECO_PAIRS=$(ECO_DIR)/pairs.tsv \
  ECO_LEFS="$(kit_platform)/lef/sg13g2_tech.lef $(kit_platform)/lef/sg13g2_stdcell.lef $(sram_lefs)" \
  ECO_SLOW_LIBS="$(kit_platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call sram_libs,slow_1p08V_125C)" \
  ECO_FAST_LIBS="$(kit_platform)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(call sram_libs,fast_1p32V_m55C)" \
  ECO_SDC=constraints/dfe_partition.sdc ECO_RC=$(kit_platform)/setRC.tcl ECO_ROUTING=flow/scripts/fastroute.tcl \
  ECO_RULES=$(KIT_UPDATE)/openrcx/IHP_rcx_patterns.rules

.PHONY: partition-eco partition-eco-gds partition-eco-reference
partition-eco: kit-update
	mkdir -p $(ECO_DIR)
	cp $(ECO_START) $(ECO_DIR)/start.def
	$(eco_banned) $(call layout_script,eco/banned_cells.tcl,4) > $(ECO_DIR)/banned.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/banned.log; exit 1; }
	grep "^banned:" $(ECO_DIR)/banned.log
	$(eco_settings) ECO_OUT=$(ECO_DIR)/first ECO_REMOVE_HOLD_BUFFERS=1 $(call layout_script,eco/partition_eco.tcl,4) > $(ECO_DIR)/first.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/first.log; exit 1; }
	grep "^eco:" $(ECO_DIR)/first.log
	$(eco_settings) ECO_DEF=$(ECO_DIR)/first/dfe_partition.def $(call layout_script,eco/partition_eco.tcl,4) > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	grep "^eco:" $(ECO_DIR)/eco.log
	$(MAKE) --no-print-directory partition-eco-gds partition-eco-reference

# The GDS is streamed from the DEF, whose LEF files the layer table names
# relative to the DEF's own folder. The SRAM views hold empty bit-cell
# frames, which the platform allows by the same pattern.
eco_empty_cells = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

partition-eco-gds:
	$(or $(PYTHON_EXE),python3) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(installed_platform)/sg13g2.lyt --output $(ECO_DIR)/klayout.lyt \
	  --lef-files $(abspath $(kit_platform)/lef/sg13g2_tech.lef) $(installed_platform)/lef/sg13g2_stdcell.lef $(sram_lefs) \
	  --reference-dir $(abspath $(ECO_DIR)) --map-files $(installed_platform)/sg13g2.map
	GDS_ALLOW_EMPTY='$(eco_empty_cells)' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=dfe_partition \
	  -rd in_def=$(ECO_DIR)/dfe_partition.def \
	  -rd in_files="$(installed_platform)/gds/sg13g2_stdcell.gds $(foreach name,$(sram_names),$(sram_views)/gds/$(name).gds)" \
	  -rd seal_file="" -rd out_file=$(ECO_DIR)/dfe_partition.gds -rd tech_file=$(ECO_DIR)/klayout.lyt \
	  -rd layer_map=$(installed_platform)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/gds.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/gds.log; exit 1; }

# Reference netlist of the ECO's sign-off (sizes and equivalence): the
# frozen synthesized netlist with every banned cell rewritten by the ECO's
# own rules and output pairs, so that the proof compares like structures.
ECO_SYNTH     ?= build/partition/synth/dfe_partition.v
ECO_REFERENCE  = $(ECO_DIR)/reference/dfe_partition.v

partition-eco-reference:
	tclsh eco/reference_netlist.tcl -netlist $(ECO_SYNTH) -pairs $(ECO_DIR)/pairs.tsv \
	  -banned $(KIT_UPDATE)/banned_cells.txt -out $(ECO_REFERENCE)

# The ECO's netlist against the routed partition that it started from: the
# same registers, with cells replaced and buffers added. The updated kit
# changes no cell function, so the released Liberty serves both sides.
.PHONY: partition-eco-equivalence
partition-eco-equivalence:
	$(call flow_check,partition,stage-equivalence EQUIVALENCE_STAGE=eco \
	  EQUIVALENCE_DB=$(abspath $(ECO_DIR))/dfe_partition.odb \
	  EQUIVALENCE_REFERENCE=6_final EQUIVALENCE_REFERENCE_DB=$(abspath $(results_partition))/6_final.odb)

# ----------------------------------------------------------------------------
# Identity of the ECO layouts
# ----------------------------------------------------------------------------
# Outline, pins and macros of each level's ECO must equal its frozen layout,
# and the ECO must hold no banned instance.
FROZEN_PARTITION_DEF ?= $(ECO_START)
ECO_PARTITION_DEF    ?= $(ECO_DIR)/dfe_partition.def
FROZEN_TOP_DEF       ?= build/top/final/dfe_top.def
ECO_TOP_DEF          ?= build/top_eco/dfe_top.def

identity_frozen_partition = $(FROZEN_PARTITION_DEF)
identity_eco_partition    = $(ECO_PARTITION_DEF)
identity_frozen_top       = $(FROZEN_TOP_DEF)
identity_eco_top          = $(ECO_TOP_DEF)

.PHONY: eco-identity-partition eco-identity-top
eco-identity-partition eco-identity-top: eco-identity-%:
	tclsh scripts/eco_identity.tcl -level $* -frozen $(identity_frozen_$*) -eco $(identity_eco_$*) \
	  -banned $(KIT_UPDATE)/banned_cells.txt

# A moved SRAM and a moved pin, each in a copy of the partition's ECO DEF,
# must fail the check on the item named.
ECO_FAULTS = eco_sram_moved:macro eco_pin_moved:pins

define eco_fault
.PHONY: fault-$(1)
fault-$(1):
	mkdir -p $(FAULTS)
	cp $(ECO_PARTITION_DEF) $(FAULTS)/$(1).def
	tclsh tests/faults/$(1).tcl $(FAULTS)/$(1).def
	@if $(MAKE) --no-print-directory eco-identity-partition ECO_PARTITION_DEF=$(FAULTS)/$(1).def \
	     > $(FAULTS)/$(1).log 2>&1; then \
	  echo "$(1) did not fail $(2)"; exit 1; \
	fi
	@grep -m1 "^FAIL  $(2) " $(FAULTS)/$(1).log || { tail -20 $(FAULTS)/$(1).log; exit 1; }
endef

$(foreach entry,$(ECO_FAULTS),$(eval $(call eco_fault,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))))))
