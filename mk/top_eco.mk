# ============================================================================
# top_eco.mk : kit-update ECO of the top level
# ============================================================================
# The routed top is taken to the updated kit as the partition is, on its
# own copy of the frozen DEF, with the partition ECO's views as its macros.
TOP_ECO_START ?= build/top/final/dfe_top.def
TOP_ECO_DIR   ?= build/top_eco
TOP_ECO_VIEWS  = $(TOP_ECO_DIR)/partition

released_rules = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
kit_rules      = $(KIT_UPDATE)/openrcx/IHP_rcx_patterns.rules

# Liberty of one corner: $(call kit_libs,PLATFORM,slow|typ|fast)
kit_corner_slow  = slow_1p08V_125C
kit_corner_typ   = typ_1p20V_25C
kit_corner_fast  = fast_1p32V_m40C
sram_corner_slow = slow_1p08V_125C
sram_corner_typ  = typ_1p20V_25C
sram_corner_fast = fast_1p32V_m55C
kit_libs         = $(1)/lib/sg13g2_stdcell_$(kit_corner_$(2)).lib $(call sram_libs,$(sram_corner_$(2)))

# ============================================================================
# Views of the ECO partition
# ============================================================================
# The partition ECO's database is extracted with the updated rules, and
# each corner's timing view is written from it in a session of its own on
# the updated Liberty, by the same script as the frozen views. With several
# corners loaded, the fast view would take the slow clock-to-output.
partition_eco_db = $(ECO_DIR)/dfe_partition.odb

$(ECO_DIR)/dfe_partition.gds:
	$(MAKE) --no-print-directory partition-eco-gds

.PHONY: top-eco-partition-views top-eco-partition-pins
top-eco-partition-views: $(ECO_DIR)/dfe_partition.gds
	test -f $(partition_eco_db)
	mkdir -p $(TOP_ECO_VIEWS)
	PARASITICS_DB=$(partition_eco_db) PARASITICS_RULES=$(kit_rules) PARASITICS_OUT=$(TOP_ECO_VIEWS)/dfe_partition \
	PARASITICS_TECH_LEF=$(kit_platform)/lef/sg13g2_tech.lef \
	  $(call layout_script,eco/top_parasitics.tcl,4) > $(TOP_ECO_VIEWS)/parasitics.log 2>&1 \
	  || { tail -20 $(TOP_ECO_VIEWS)/parasitics.log; exit 1; }
	grep "^parasitics:" $(TOP_ECO_VIEWS)/parasitics.log
	grep -v '^ *set_driving_cell' constraints/dfe_partition.sdc > $(TOP_ECO_VIEWS)/dfe_partition_views.sdc
	for corner in slow typ fast; do \
	  mkdir -p $(TOP_ECO_VIEWS)/$$corner; \
	  ln -sf $(abspath $(partition_eco_db)) $(TOP_ECO_VIEWS)/$$corner/6_final.odb; \
	  ln -sf $(abspath $(TOP_ECO_VIEWS))/dfe_partition_$$corner.spef $(TOP_ECO_VIEWS)/$$corner/6_final.spef; \
	  lef=$$([ $$corner = slow ] && echo $(TOP_ECO_VIEWS)/dfe_partition.lef); \
	  env DESIGN_NAME=dfe_partition VIEW_CORNER=$$corner RESULTS_DIR=$(TOP_ECO_VIEWS)/$$corner \
	    VIEW_SDC=$(TOP_ECO_VIEWS)/dfe_partition_views.sdc VIEW_DIR=$(TOP_ECO_VIEWS) $${lef:+VIEW_LEF=$$lef} \
	    SLOW_LIB_FILES="$(call kit_libs,$(kit_platform),slow)" TYP_LIB_FILES="$(call kit_libs,$(kit_platform),typ)" \
	    FAST_LIB_FILES="$(call kit_libs,$(kit_platform),fast)" \
	    $(call layout_script,flow/scripts/write_views.tcl,4) > $(TOP_ECO_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_ECO_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	$(MAKE) --no-print-directory top-eco-partition-pins

# The abstract written from the ECO database must give the top exactly the
# frozen pins: names, directions, uses and shapes, and the same size. Only
# the antenna figures of a pin may change with its rerouted wires.
PINS_FROZEN_LEF ?= build/partition/abstract/dfe_partition.lef
PINS_ECO_LEF    ?= $(TOP_ECO_VIEWS)/dfe_partition.lef

lef_pins = awk '/^ *(CLASS|SIZE|FOREIGN) /; /^  PIN /{ pin = 1; block = "" } \
  pin && !/ANTENNA/ { line = $$0; sub(/^ +/, "", line); block = block line " | " } /^  END / && pin { print block; pin = 0 }' $(1) | sort

top-eco-partition-pins:
	$(call lef_pins,$(PINS_FROZEN_LEF)) > $(PINS_ECO_LEF).frozen_pins
	$(call lef_pins,$(PINS_ECO_LEF)) > $(PINS_ECO_LEF).pins
	@test $$(grep -c '^PIN ' $(PINS_ECO_LEF).pins) -gt 0 || { echo "FAIL  pins: no pin in $(PINS_ECO_LEF)"; exit 1; }
	@if diff $(PINS_ECO_LEF).frozen_pins $(PINS_ECO_LEF).pins > $(PINS_ECO_LEF).pins.diff; then \
	  echo "PASS  pins: $$(grep -c '^PIN ' $(PINS_ECO_LEF).pins) pins and the size of $(PINS_ECO_LEF) equal $(PINS_FROZEN_LEF)"; \
	else \
	  echo "FAIL  pins: $(PINS_ECO_LEF) differs from $(PINS_FROZEN_LEF), first: $$(grep -m1 '^[<>]' $(PINS_ECO_LEF).pins.diff | cut -c1-120)"; exit 1; \
	fi

# A pin shape moved by one track in the ECO abstract must fail the
# comparison. plant-NAME edits the checked abstract, for sign-off's copy of
# the project, and fault-NAME a copy under the faults folder.
.PHONY: plant-top_eco_pin_moved fault-top_eco_pin_moved
plant-top_eco_pin_moved:
	awk '/^  PIN / { pin++ } pin == 1 && /RECT/ && !done { $$3 += 0.42; $$5 += 0.42; done = 1 } { print }' \
	  $(PINS_ECO_LEF) > $(PINS_ECO_LEF).planted
	mv $(PINS_ECO_LEF).planted $(PINS_ECO_LEF)

fault-top_eco_pin_moved:
	mkdir -p $(FAULTS)
	cp $(PINS_ECO_LEF) $(FAULTS)/top_eco_pin_moved.lef
	$(MAKE) --no-print-directory plant-top_eco_pin_moved PINS_ECO_LEF=$(FAULTS)/top_eco_pin_moved.lef
	@if $(MAKE) --no-print-directory top-eco-partition-pins PINS_ECO_LEF=$(FAULTS)/top_eco_pin_moved.lef \
	     > $(FAULTS)/top_eco_pin_moved.log 2>&1; then \
	  echo "top_eco_pin_moved did not fail pins"; exit 1; \
	fi
	grep -m1 '^FAIL  pins' $(FAULTS)/top_eco_pin_moved.log

# ============================================================================
# Top ECO
# ============================================================================
# The frozen wiring is extracted twice, with the released and the updated
# rules, and the banned cells and worst paths are read on each with the
# frozen partition views, since only the released Liberty still times the
# banned cells. The difference is what the heavier wires alone cost the
# frozen top, and the pair table comes from the updated wiring. A second
# ECO round then repairs the first round's routed result on its own
# extracted wiring, as the partition ECO does.
frozen_partition_views = build/partition/abstract
top_eco_cells_lef      = $(installed_platform)/lef/sg13g2_stdcell.lef

# $(call top_eco_extract,DEF_OR_ODB,LEFS,RULES,OUT)
top_eco_extract = PARASITICS_DB=$(1) PARASITICS_LEFS="$(2)" PARASITICS_RULES=$(3) PARASITICS_OUT=$(4) \
  PARASITICS_TECH_LEF=$(word 1,$(2) $(kit_platform)/lef/sg13g2_tech.lef) \
  $(call layout_script,eco/top_parasitics.tcl,4)

# $(call top_eco_banned,TECH_LEF,SPEF,TABLE)
top_eco_banned = BANNED_DEF=$(TOP_ECO_DIR)/start.def \
  BANNED_LEFS="$(1) $(top_eco_cells_lef) $(frozen_partition_views)/dfe_partition.lef" \
  BANNED_LIBS="$(installed_platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(frozen_partition_views)/dfe_partition_slow.lib" \
  BANNED_SDC=constraints/dfe_top.sdc BANNED_RC=$(kit_platform)/setRC.tcl BANNED_SPEF=$(2) \
  BANNED_LIST=$(KIT_UPDATE)/banned_cells.txt BANNED_TABLE=$(3)

top_eco_lefs = $(kit_platform)/lef/sg13g2_tech.lef $(kit_platform)/lef/sg13g2_stdcell.lef $(TOP_ECO_VIEWS)/dfe_partition.lef

top_eco_settings = ECO_PAIRS=$(TOP_ECO_DIR)/pairs.tsv ECO_LEFS="$(top_eco_lefs)" \
  ECO_SLOW_LIBS="$(kit_platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_ECO_VIEWS)/dfe_partition_slow.lib" \
  ECO_FAST_LIBS="$(kit_platform)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TOP_ECO_VIEWS)/dfe_partition_fast.lib" \
  ECO_SDC=constraints/dfe_top.sdc ECO_RC=$(kit_platform)/setRC.tcl ECO_ROUTING=flow/scripts/top_fastroute.tcl \
  ECO_RULES=$(kit_rules)

# $(call top_eco_round,DEF,SPEF,OUT,LOG): one ECO session on a routed DEF
# and its extracted wiring
top_eco_round = $(top_eco_settings) ECO_DEF=$(1) ECO_SPEF=$(2) ECO_OUT=$(3) \
  $(call layout_script,eco/top_eco.tcl,4) > $(4) 2>&1 || { tail -20 $(4); exit 1; }; \
  grep "^eco:" $(4)

.PHONY: top-eco top-eco-banned top-eco-gds
top-eco: kit-update top-eco-partition-views
	$(MAKE) --no-print-directory top-eco-banned
	$(call top_eco_round,$(TOP_ECO_DIR)/start.def,$(TOP_ECO_DIR)/frozen/dfe_top,$(TOP_ECO_DIR)/first,$(TOP_ECO_DIR)/first.log)
	$(call top_eco_extract,$(TOP_ECO_DIR)/first/dfe_top.odb,,$(kit_rules),$(TOP_ECO_DIR)/first/dfe_top) \
	  > $(TOP_ECO_DIR)/first/parasitics.log 2>&1 || { tail -20 $(TOP_ECO_DIR)/first/parasitics.log; exit 1; }
	$(call top_eco_round,$(TOP_ECO_DIR)/first/dfe_top.def,$(TOP_ECO_DIR)/first/dfe_top,$(TOP_ECO_DIR),$(TOP_ECO_DIR)/eco.log)
	$(call top_eco_extract,$(TOP_ECO_DIR)/dfe_top.odb,,$(kit_rules),$(TOP_ECO_DIR)/dfe_top) \
	  > $(TOP_ECO_DIR)/parasitics.log 2>&1 || { tail -20 $(TOP_ECO_DIR)/parasitics.log; exit 1; }
	grep "^parasitics:" $(TOP_ECO_DIR)/parasitics.log
	$(MAKE) --no-print-directory top-eco-gds
	$(MAKE) --no-print-directory top-eco-frozen

top-eco-banned:
	mkdir -p $(TOP_ECO_DIR)/released $(TOP_ECO_DIR)/frozen
	cp $(TOP_ECO_START) $(TOP_ECO_DIR)/start.def
	$(call top_eco_extract,$(TOP_ECO_DIR)/start.def,$(installed_platform)/lef/sg13g2_tech.lef $(top_eco_cells_lef) \
	  $(frozen_partition_views)/dfe_partition.lef,$(released_rules),$(TOP_ECO_DIR)/released/dfe_top) \
	  > $(TOP_ECO_DIR)/released/parasitics.log 2>&1 || { tail -20 $(TOP_ECO_DIR)/released/parasitics.log; exit 1; }
	$(call top_eco_extract,$(TOP_ECO_DIR)/start.def,$(kit_platform)/lef/sg13g2_tech.lef $(top_eco_cells_lef) \
	  $(frozen_partition_views)/dfe_partition.lef,$(kit_rules),$(TOP_ECO_DIR)/frozen/dfe_top) \
	  > $(TOP_ECO_DIR)/frozen/parasitics.log 2>&1 || { tail -20 $(TOP_ECO_DIR)/frozen/parasitics.log; exit 1; }
	$(call top_eco_banned,$(installed_platform)/lef/sg13g2_tech.lef,$(TOP_ECO_DIR)/released/dfe_top_slow.spef,$(TOP_ECO_DIR)/released/pairs.tsv) \
	  $(call layout_script,eco/top_banned.tcl,4) > $(TOP_ECO_DIR)/released/banned.log 2>&1 \
	  || { tail -5 $(TOP_ECO_DIR)/released/banned.log; exit 1; }
	$(call top_eco_banned,$(kit_platform)/lef/sg13g2_tech.lef,$(TOP_ECO_DIR)/frozen/dfe_top_slow.spef,$(TOP_ECO_DIR)/pairs.tsv) \
	  $(call layout_script,eco/top_banned.tcl,4) > $(TOP_ECO_DIR)/banned.log 2>&1 \
	  || { tail -5 $(TOP_ECO_DIR)/banned.log; exit 1; }
	grep "^banned: worst" $(TOP_ECO_DIR)/released/banned.log | sed 's/^banned:/released:/'
	grep "^banned:" $(TOP_ECO_DIR)/banned.log

# The GDS is streamed from the DEF as the partition ECO's is, with the ECO
# partition's GDS in place of its abstract.
top-eco-gds: $(ECO_DIR)/dfe_partition.gds
	$(or $(PYTHON_EXE),python3) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(installed_platform)/sg13g2.lyt --output $(TOP_ECO_DIR)/klayout.lyt \
	  --lef-files $(abspath $(kit_platform)/lef/sg13g2_tech.lef) $(top_eco_cells_lef) $(abspath $(TOP_ECO_VIEWS))/dfe_partition.lef \
	  --reference-dir $(abspath $(TOP_ECO_DIR)) --map-files $(installed_platform)/sg13g2.map
	GDS_ALLOW_EMPTY='$(eco_empty_cells)' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=dfe_top \
	  -rd in_def=$(TOP_ECO_DIR)/dfe_top.def \
	  -rd in_files="$(installed_platform)/gds/sg13g2_stdcell.gds $(ECO_DIR)/dfe_partition.gds" \
	  -rd seal_file="" -rd out_file=$(TOP_ECO_DIR)/dfe_top.gds -rd tech_file=$(TOP_ECO_DIR)/klayout.lyt \
	  -rd layer_map=$(installed_platform)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(TOP_ECO_DIR)/gds.log 2>&1 \
	  || { tail -5 $(TOP_ECO_DIR)/gds.log; exit 1; }

# The ECO's DEF against its start: the outline and rows, every pin, the
# partitions' places and the keep-out blockages must be unchanged. Both DEF
# files are written by the same writer, so their sections compare as text.
FROZEN_START ?= $(TOP_ECO_DIR)/start.def
FROZEN_DEF   ?= $(TOP_ECO_DIR)/dfe_top.def

def_frozen = awk '/^(DIEAREA|ROW) / || / dfe_partition \+ /; /^PINS /, /^END PINS/; /^BLOCKAGES /, /^END BLOCKAGES/' $(1)

.PHONY: top-eco-frozen plant-top_eco_partition_moved fault-top_eco_partition_moved
top-eco-frozen:
	$(call def_frozen,$(FROZEN_START)) > $(FROZEN_DEF).start_frozen
	$(call def_frozen,$(FROZEN_DEF)) > $(FROZEN_DEF).frozen
	@test $$(grep -c ' dfe_partition + ' $(FROZEN_DEF).frozen) -eq 4 || { echo "FAIL  frozen: no 4 partitions in $(FROZEN_DEF)"; exit 1; }
	@if diff $(FROZEN_DEF).start_frozen $(FROZEN_DEF).frozen > $(FROZEN_DEF).frozen.diff; then \
	  echo "PASS  frozen: outline, $$(grep -c '^ROW ' $(FROZEN_DEF).frozen) rows, $$(awk '/^PINS / { print $$2 }' $(FROZEN_DEF).frozen) pins," \
	    "4 partition places and $$(awk '/^BLOCKAGES / { print $$2 }' $(FROZEN_DEF).frozen) blockages as in $(FROZEN_START)"; \
	else \
	  echo "FAIL  frozen: $(FROZEN_DEF) differs from $(FROZEN_START), first: $$(grep -m1 '^[<>]' $(FROZEN_DEF).frozen.diff | cut -c1-120)"; exit 1; \
	fi

# A partition moved by one site in the ECO's DEF must fail the comparison.
plant-top_eco_partition_moved:
	awk '/ u_partition1 dfe_partition / { $$7 += 480 } { print }' $(FROZEN_DEF) > $(FROZEN_DEF).planted
	mv $(FROZEN_DEF).planted $(FROZEN_DEF)

fault-top_eco_partition_moved:
	mkdir -p $(FAULTS)
	cp $(FROZEN_DEF) $(FAULTS)/top_eco_partition_moved.def
	$(MAKE) --no-print-directory plant-top_eco_partition_moved FROZEN_DEF=$(FAULTS)/top_eco_partition_moved.def
	@if $(MAKE) --no-print-directory top-eco-frozen FROZEN_DEF=$(FAULTS)/top_eco_partition_moved.def \
	     > $(FAULTS)/top_eco_partition_moved.log 2>&1; then \
	  echo "top_eco_partition_moved did not fail frozen"; exit 1; \
	fi
	grep -m1 '^FAIL  frozen' $(FAULTS)/top_eco_partition_moved.log

# The top's RTL synthesized on the updated kit, with the ECO partition's
# views, is the reference netlist of the ECO's sign-off.
.PHONY: top-eco-synth
top-eco-synth: kit-update top-eco-partition-views
	$(MAKE) --no-print-directory top-synth WORK_HOME=$(abspath $(TOP_ECO_DIR))/synth_work \
	  PLATFORM_DIR=$(abspath $(kit_platform)) PARTITION_VIEWS=$(abspath $(TOP_ECO_VIEWS))

# ============================================================================
# Flat timing of the ECO netlists
# ============================================================================
# Both ECO netlists with their parasitics from the updated rules, timed on
# the updated kit's Liberty. The corners run one at a time, because each
# level's parasitics are written for one corner.
FLAT_ECO_DIR = $(TOP_ECO_DIR)/flat_timing

.PHONY: flat-timing-eco
flat-timing-eco:
	@failed=0; \
	for corner in slow fast; do \
	  $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_ECO_DIR) FLAT_CORNERS=$$corner \
	    FLAT_PLATFORM=$(abspath $(kit_platform)) \
	    FLAT_TOP_NETLIST=$(TOP_ECO_DIR)/dfe_top.v FLAT_TOP_SPEF=$(TOP_ECO_DIR)/dfe_top_$$corner.spef \
	    FLAT_PARTITION_NETLIST=$(ECO_DIR)/dfe_partition.v \
	    FLAT_PARTITION_SPEF=$(TOP_ECO_VIEWS)/dfe_partition_$$corner.spef || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# ============================================================================
# Four-state gate-level runs of the ECO netlists
# ============================================================================
# Every run of the top's testbench on both ECO netlists, as gatesim-top runs
# them on the frozen ones, in place of sign-off's two-state runs.
.PHONY: gatesim-top-eco
gatesim-top-eco:
	$(MAKE) --no-print-directory gatesim-top GATESIM_DIR=$(TOP_ECO_DIR)/gatesim \
	  GATESIM_NETLISTS="$(TOP_ECO_DIR)/dfe_top.v $(ECO_DIR)/dfe_partition.v"
