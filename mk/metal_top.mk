# ============================================================================
# metal_top.mk : top level of the metal-only revision
# ============================================================================
# The revised top keeps the base top's cells and wiring. Its DEF, netlist
# and database are the base's files, its GDS is streamed from that DEF with
# the revised partition's GDS, and its timing views are written with the
# revised partition's. The revised partition comes from
# build/partition_m8_metal.
METAL_TOP_BASE      ?= build/top_m8
METAL_TOP_DIR       ?= build/top_m8_metal
METAL_PARTITION_DIR ?= build/partition_m8_metal
METAL_VIEWS          = $(METAL_PARTITION_DIR)/abstract
METAL_FINAL          = $(METAL_PARTITION_DIR)/final
METAL_TOP_FINAL      = $(METAL_TOP_DIR)/final
METAL_TOP_ABSTRACT   = $(METAL_TOP_DIR)/abstract

# The base top's files and the revised partition's views, by corner
metal_base_files      = $(foreach file,dfe_top.def dfe_top.v dfe_top.spef dfe_top.gds,$(METAL_TOP_BASE)/final/$(file)) \
                        $(METAL_TOP_BASE)/synth/dfe_top.v $(metal_top_db)
metal_partition_files = $(foreach file,dfe_partition.lef dfe_partition_slow.lib dfe_partition_typ.lib \
                          dfe_partition_fast.lib dfe_partition_slow.spef dfe_partition_typ.spef \
                          dfe_partition_fast.spef,$(METAL_VIEWS)/$(file)) \
                        $(METAL_FINAL)/dfe_partition.gds $(METAL_FINAL)/dfe_partition.v
metal_libs            = $(kit_platform)/lib/sg13g2_stdcell_$(kit_corner_$(1)).lib $(METAL_VIEWS)/dfe_partition_$(1).lib

# Sources of the top's own synthesis (flow/top/config.mk), which the
# revision's copy of the RTL (make revision-rtl) must leave unchanged
metal_top_sources = rtl/common/dfe_clock_gate.sv rtl/common/dfe_sync.sv $(sort $(wildcard rtl/top/*.sv))

.PHONY: top_m8_metal top_m8_metal-inputs top_m8_metal-sources top_m8_metal-pins
.PHONY: top_m8_metal-gds top_m8_metal-views top_m8_metal-parasitics

# ============================================================================
# Revised top
# ============================================================================
top_m8_metal:
	$(MAKE) --no-print-directory revision-rtl
	$(MAKE) --no-print-directory top_m8_metal-inputs top_m8_metal-sources
	rm -rf $(METAL_TOP_DIR)
	mkdir -p $(METAL_TOP_FINAL) $(METAL_TOP_DIR)/synth $(METAL_TOP_ABSTRACT)
	cp $(METAL_TOP_BASE)/final/dfe_top.def $(METAL_TOP_BASE)/final/dfe_top.v $(METAL_TOP_BASE)/final/dfe_top.spef $(METAL_TOP_FINAL)/
	cp $(METAL_TOP_BASE)/synth/dfe_top.v $(METAL_TOP_DIR)/synth/
	$(MAKE) --no-print-directory top_m8_metal-pins
	$(MAKE) --no-print-directory top_m8_metal-gds
	$(MAKE) --no-print-directory top_m8_metal-views
	$(MAKE) --no-print-directory top_m8_metal-parasitics
	ls -l $(METAL_TOP_FINAL) $(METAL_TOP_ABSTRACT) $(METAL_TOP_DIR)/parasitics

top_m8_metal-inputs:
	@missing=0; \
	for file in $(metal_base_files) $(metal_partition_files); do \
	  [ -f $$file ] || { echo "top_m8_metal: $$file is missing"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ]

# The top is not synthesized again: its own sources are those of the base,
# and the partition is a macro there, so the base's netlist stands as the
# revision's synthesized netlist.
top_m8_metal-sources:
	@test -d $(REVISION_DIR)/rtl || { echo "FAIL  sources  $(REVISION_DIR)/rtl does not exist"; exit 1; }
	@changed=0; \
	for file in $(metal_top_sources); do \
	  cmp -s $$file $(REVISION_DIR)/$$file || { echo "FAIL  sources  $(REVISION_DIR)/$$file differs from $$file"; changed=1; }; \
	done; \
	[ $$changed -eq 0 ] && echo "PASS  sources  the $(words $(metal_top_sources)) sources of the top's synthesis are unchanged in $(REVISION_DIR)"

# The revised partition's abstract must give the top the base's pins.
metal_pins_lef = $(METAL_TOP_DIR)/partition/dfe_partition.lef

top_m8_metal-pins:
	mkdir -p $(dir $(metal_pins_lef))
	cp $(METAL_VIEWS)/dfe_partition.lef $(metal_pins_lef)
	$(MAKE) --no-print-directory top-eco-partition-pins PINS_FROZEN_LEF=$(GRADE_VIEWS)/dfe_partition.lef PINS_ECO_LEF=$(metal_pins_lef)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The GDS is streamed from the base's DEF as the flow streams the base top,
# with the revised partition's GDS in place of the base's. The layer table
# names its LEF files relative to the DEF's folder.
top_m8_metal-gds:
	$(or $(PYTHON_EXE),python3) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(installed_platform)/sg13g2.lyt --output $(METAL_TOP_FINAL)/klayout.lyt \
	  --lef-files $(abspath $(kit_platform)/lef/sg13g2_tech.lef) $(installed_platform)/lef/sg13g2_stdcell.lef \
	    $(abspath $(METAL_VIEWS))/dfe_partition.lef \
	  --reference-dir $(abspath $(METAL_TOP_FINAL)) --map-files $(installed_platform)/sg13g2.map
	GDS_ALLOW_EMPTY='$(eco_empty_cells)' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=dfe_top \
	  -rd in_def=$(METAL_TOP_FINAL)/dfe_top.def \
	  -rd in_files="$(installed_platform)/gds/sg13g2_stdcell.gds $(METAL_FINAL)/dfe_partition.gds" \
	  -rd seal_file="" -rd out_file=$(METAL_TOP_FINAL)/dfe_top.gds -rd tech_file=$(METAL_TOP_FINAL)/klayout.lyt \
	  -rd layer_map=$(installed_platform)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(METAL_TOP_DIR)/gds.log 2>&1 \
	  || { tail -5 $(METAL_TOP_DIR)/gds.log; exit 1; }
	grep -E 'orphan|ERROR' $(METAL_TOP_DIR)/gds.log

# Each corner's timing view is written in a session of its own from the
# base top's database and the flow's parasitics of the top's own nets, as
# the level target top_m8-views writes the base's, with the revised
# partition's Liberty in place of the base's. The database's partition
# abstract has the revised pins (top_m8_metal-pins).
metal_top_db = $(METAL_TOP_BASE)/results/ihp-sg13g2/dfe_top/base/6_final.odb

top_m8_metal-views:
	grep -v '^ *set_driving_cell' constraints/dfe_top.sdc > $(METAL_TOP_ABSTRACT)/dfe_top_views.sdc
	for corner in slow typ fast; do \
	  mkdir -p $(METAL_TOP_DIR)/views/$$corner; \
	  ln -sf $(abspath $(metal_top_db)) $(METAL_TOP_DIR)/views/$$corner/6_final.odb; \
	  ln -sf $(abspath $(METAL_TOP_FINAL))/dfe_top.spef $(METAL_TOP_DIR)/views/$$corner/6_final.spef; \
	  lef=$$([ $$corner = slow ] && echo $(METAL_TOP_ABSTRACT)/dfe_top.lef); \
	  env DESIGN_NAME=dfe_top VIEW_CORNER=$$corner RESULTS_DIR=$(METAL_TOP_DIR)/views/$$corner \
	    VIEW_SDC=$(METAL_TOP_ABSTRACT)/dfe_top_views.sdc VIEW_DIR=$(METAL_TOP_ABSTRACT) $${lef:+VIEW_LEF=$$lef} \
	    SLOW_LIB_FILES="$(call metal_libs,slow)" TYP_LIB_FILES="$(call metal_libs,typ)" \
	    FAST_LIB_FILES="$(call metal_libs,fast)" \
	    $(call layout_script,flow/scripts/write_views.tcl,4) > $(METAL_TOP_DIR)/views_$$corner.log 2>&1 \
	    || { tail -20 $(METAL_TOP_DIR)/views_$$corner.log; exit 1; }; \
	done

# Corner parasitics of the top's own nets, extracted as the grade top's
# flat timing check extracts them, with the revised partition's abstract
metal_top_spef = $(METAL_TOP_DIR)/parasitics/dfe_top

top_m8_metal-parasitics:
	$(MAKE) --no-print-directory top_m8-corner-parasitics GRADE_TOP_ROUTED_DEF=$(METAL_TOP_FINAL)/dfe_top.def \
	  grade_top_spef=$(metal_top_spef) grade_lef=$(METAL_VIEWS)/dfe_partition.lef

# ============================================================================
# Identity with the base top
# ============================================================================
# The revised top's DEF must be the base's byte for byte. The project's
# identity check then names what a difference would touch: outline, rows,
# pins and the partitions' places.
METAL_TOP_DEF ?= $(METAL_TOP_FINAL)/dfe_top.def

.PHONY: identity-top_m8_metal fault-top_m8_metal_partition_moved
identity-top_m8_metal:
	@failed=0; \
	$(MAKE) --no-print-directory eco-identity-top FROZEN_TOP_DEF=$(METAL_TOP_BASE)/final/dfe_top.def \
	  ECO_TOP_DEF=$(METAL_TOP_DEF) || failed=1; \
	if cmp -s $(METAL_TOP_BASE)/final/dfe_top.def $(METAL_TOP_DEF); then \
	  echo "PASS  def                  $(METAL_TOP_DEF) equals $(METAL_TOP_BASE)/final/dfe_top.def byte for byte"; \
	else \
	  echo "FAIL  def                  $(METAL_TOP_DEF) differs from $(METAL_TOP_BASE)/final/dfe_top.def:" \
	    "$$(cmp $(METAL_TOP_BASE)/final/dfe_top.def $(METAL_TOP_DEF) 2>&1 | head -1)"; failed=1; \
	fi; \
	[ $$failed -eq 0 ]

# A partition moved by one site in a copy of the revised DEF must fail both
# the byte comparison and the partitions' places.
fault-top_m8_metal_partition_moved:
	mkdir -p $(FAULTS)
	cp $(METAL_TOP_DEF) $(FAULTS)/top_m8_metal_partition_moved.def
	$(MAKE) --no-print-directory plant-top_eco_partition_moved FROZEN_DEF=$(FAULTS)/top_m8_metal_partition_moved.def
	@if $(MAKE) --no-print-directory identity-top_m8_metal METAL_TOP_DEF=$(FAULTS)/top_m8_metal_partition_moved.def \
	     > $(FAULTS)/top_m8_metal_partition_moved.log 2>&1; then \
	  echo "top_m8_metal_partition_moved did not fail the identity"; exit 1; \
	fi
	grep -m1 '^FAIL  macro ' $(FAULTS)/top_m8_metal_partition_moved.log
	grep -m1 '^FAIL  def ' $(FAULTS)/top_m8_metal_partition_moved.log

# ============================================================================
# Merged GDS
# ============================================================================
# Sign-off takes the partitions in the top's GDS as black boxes, so the
# merge is checked here by geometric XOR, hierarchy kept. The partition cell
# of the revised top must be the revised partition's GDS exactly, and every
# layer on which the revised top differs from the base top must be one on
# which the revised partition differs from the base partition.
METAL_TOP_GDS       ?= $(METAL_TOP_FINAL)/dfe_top.gds
METAL_PARTITION_GDS ?= $(METAL_FINAL)/dfe_partition.gds
METAL_XOR_DIR       ?= $(METAL_TOP_DIR)/xor

# $(call metal_xor,A,B,LOG,OPTIONS): the XOR's log, which ends on its verdict
# or lists the layers (number/datatype) that differ. A run that gives
# neither fails. Layouts as far apart as two designs take hours and tens of
# gigabytes, so a run is stopped after 15 minutes.
metal_xor = timeout 900 strmxor -u -l -n 4 $(4) $(1) $(2) > $(3) 2>&1; \
  grep -q -E '^No differences found|^ +[0-9]+/[0-9]+ +' $(3) || { echo "FAIL  inputs        XOR of $(1) and $(2) gave no result:"; tail -3 $(3); exit 1; }

# GDS layer numbers by name, from the layer map that the stream takes
metal_layer_names = awk '$$1 !~ /^(\#|NAME$$)/ && $$3 ~ /^[0-9]+$$/ && !seen[$$3 "/" $$4]++ { print $$3 "/" $$4, $$1 }' \
  $(installed_platform)/sg13g2.map
metal_layers      = awk '/^ +[0-9]+\/[0-9]+ +/ { print $$1 }' $(1) | sort -u

.PHONY: gds-top_m8_metal fault-top_m8_metal_gds_base fault-top_m8_metal_gds_shape
gds-top_m8_metal:
	@mkdir -p $(METAL_XOR_DIR)
	@$(call metal_xor,$(METAL_TOP_GDS),$(METAL_PARTITION_GDS),$(METAL_XOR_DIR)/merged.log,-ta dfe_partition -tb dfe_partition)
	@$(call metal_xor,$(GRADE_FINAL)/dfe_partition.gds,$(METAL_FINAL)/dfe_partition.gds,$(METAL_XOR_DIR)/partition.log)
	@$(call metal_xor,$(METAL_TOP_BASE)/final/dfe_top.gds,$(METAL_TOP_GDS),$(METAL_XOR_DIR)/top.log)
	@$(metal_layer_names) | sort -u > $(METAL_XOR_DIR)/names.txt
	@for side in partition top; do \
	  $(call metal_layers,$(METAL_XOR_DIR)/$$side.log) > $(METAL_XOR_DIR)/$$side.layers; \
	  join $(METAL_XOR_DIR)/$$side.layers $(METAL_XOR_DIR)/names.txt -a 1 | sed -E 's|^([^ ]+) (.+)$$|\1 (\2)|' | paste -s -d ' ' \
	    | sed 's|^$$|no layer|' > $(METAL_XOR_DIR)/$$side.named; \
	done
	@failed=0; \
	if grep -q '^No differences found' $(METAL_XOR_DIR)/merged.log; then \
	  echo "PASS  merged        the dfe_partition cell of $(METAL_TOP_GDS) equals $(METAL_PARTITION_GDS)"; \
	else \
	  echo "FAIL  merged        the dfe_partition cell of $(METAL_TOP_GDS) differs from $(METAL_PARTITION_GDS)" \
	    "on $$($(call metal_layers,$(METAL_XOR_DIR)/merged.log) | wc -l) layers"; failed=1; \
	fi; \
	extra=$$(comm -23 $(METAL_XOR_DIR)/top.layers $(METAL_XOR_DIR)/partition.layers \
	  | join - $(METAL_XOR_DIR)/names.txt -a 1 | sed -E 's|^([^ ]+) (.+)$$|\1 (\2)|' | paste -s -d ' '); \
	if [ -z "$$extra" ]; then \
	  echo "PASS  layers        against the base, the top differs on $$(cat $(METAL_XOR_DIR)/top.named)" \
	    "and the partition on $$(cat $(METAL_XOR_DIR)/partition.named)"; \
	else \
	  echo "FAIL  layers        the revised top differs from the base top on $$extra, where the partition does not"; failed=1; \
	fi; \
	[ $$failed -eq 0 ]

# The base partition's GDS in place of the revised one must fail the merge.
fault-top_m8_metal_gds_base:
	@mkdir -p $(FAULTS)
	@if $(MAKE) --no-print-directory gds-top_m8_metal METAL_PARTITION_GDS=$(GRADE_FINAL)/dfe_partition.gds \
	     METAL_XOR_DIR=$(FAULTS)/top_m8_metal_gds_base > $(FAULTS)/top_m8_metal_gds_base.log 2>&1; then \
	  echo "top_m8_metal_gds_base did not fail merged"; exit 1; \
	fi
	grep -m1 '^FAIL  merged ' $(FAULTS)/top_m8_metal_gds_base.log

# A square of TopMetal2 added to the top's own cell in a copy of its GDS must
# fail the layers.
fault-top_m8_metal_gds_shape:
	@mkdir -p $(FAULTS)
	$(or $(PYTHON_EXE),python3) -c 'import klayout.db as db; layout = db.Layout(); layout.read("$(METAL_TOP_GDS)"); \
	  layout.top_cell().shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 10000, 10000)); \
	  layout.write("$(FAULTS)/top_m8_metal_gds_shape.gds")'
	@if $(MAKE) --no-print-directory gds-top_m8_metal METAL_TOP_GDS=$(FAULTS)/top_m8_metal_gds_shape.gds \
	     METAL_XOR_DIR=$(FAULTS)/top_m8_metal_gds_shape > $(FAULTS)/top_m8_metal_gds_shape.log 2>&1; then \
	  echo "top_m8_metal_gds_shape did not fail layers"; exit 1; \
	fi
	grep -m1 '^FAIL  layers ' $(FAULTS)/top_m8_metal_gds_shape.log

# ============================================================================
# Own checks of the revision
# ============================================================================
# The grade's checks on the revised layouts and netlists, with the revised
# partition's views and the revision's copy of the RTL. The top's hold cells
# and floorplan read the revised DEF, which is the base's.
.PHONY: outline-m8-metal routed-floorplan-partition_m8_metal routed-floorplan-top_m8_metal
.PHONY: hold-buffers-partition_m8_metal hold-buffers-top_m8_metal ir-split-m8-metal scan-shift-m8-metal
.PHONY: xcheck-m8-metal latency-check-m8-metal flat-timing-m8-metal gatesim-top-m8-metal metal-checks

outline-m8-metal:
	$(MAKE) --no-print-directory outline-m8 GRADE_ROUTED_DEF=$(METAL_FINAL)/dfe_partition.def \
	  GRADE_TOP_ROUTED_DEF=$(METAL_TOP_DEF)

routed-floorplan-partition_m8_metal:
	$(MAKE) --no-print-directory floorplan-partition_m8 GRADE_DEF=$(METAL_FINAL)/dfe_partition.def THREADS_partition_m8=2

routed-floorplan-top_m8_metal:
	$(MAKE) --no-print-directory floorplan-top_m8 TOP_M8_DEF=$(METAL_TOP_DEF) THREADS_top_m8=2

# The revision adds no cell, so the repairs' counts in the base's stage
# logs stand.
hold-buffers-partition_m8_metal:
	$(MAKE) --no-print-directory hold-buffers-partition_m8 GRADE_ROUTED_DEF=$(METAL_FINAL)/dfe_partition.def

hold-buffers-top_m8_metal: THREADS_top_m8 = 2
hold-buffers-top_m8_metal:
	$(call flow_check,top_m8,own-check CHECK_SCRIPT=scripts/hold_buffers.tcl \
	  CHECK_DEF=$(METAL_TOP_DEF) CHECK_LOGS="$(logs_top_m8)/[2-6]_*.log")

ir-split-m8-metal:
	$(MAKE) --no-print-directory ir-split IR_PARTITION=$(SIGNOFF)/dfe_partition_m8_metal/ir \
	  IR_TOP=$(SIGNOFF)/dfe_top_m8_metal/ir

scan-shift-m8-metal:
	$(MAKE) --no-print-directory -j1 scan-shift SCAN_DIR=build/scan_m8_metal \
	  SCAN_PARTITION_NETLIST=$(METAL_FINAL)/dfe_partition.v SCAN_TOP_NETLIST=$(METAL_TOP_FINAL)/dfe_top.v

xcheck-m8-metal: revision-rtl
	$(MAKE) --no-print-directory xcheck MULTIPLIERS=8 XCHECK_DIR=build/xcheck_m8_metal \
	  XCHECK_DESIGN=designs/dfe_top_m8_metal.json

latency-check-m8-metal: revision-rtl
	$(MAKE) --no-print-directory latency-check MULTIPLIERS=8 LATENCY_DIR=build/latency_m8_metal \
	  LATENCY_SOURCE=$(REVISION_DIR)

gatesim-top-m8-metal:
	$(MAKE) --no-print-directory gatesim-top GATESIM_DIR=build/gatesim_m8_metal \
	  GATESIM_DESIGN=designs/dfe_top_m8_metal.json \
	  GATESIM_NETLISTS="$(METAL_TOP_FINAL)/dfe_top.v $(METAL_FINAL)/dfe_partition.v"

# Both revised netlists, each with its own corner parasitics, one corner at
# a time on the updated kit's Liberty
flat-timing-m8-metal:
	@failed=0; \
	for corner in slow fast; do \
	  $(MAKE) --no-print-directory flat-timing FLAT_DIR=build/flat_timing_m8_metal FLAT_CORNERS=$$corner \
	    FLAT_LEVEL=top_m8 THREADS_top_m8=4 FLAT_PLATFORM=$(abspath $(kit_platform)) \
	    FLAT_TOP_NETLIST=$(METAL_TOP_FINAL)/dfe_top.v FLAT_TOP_SPEF=$(metal_top_spef)_$$corner.spef \
	    FLAT_PARTITION_NETLIST=$(METAL_FINAL)/dfe_partition.v \
	    FLAT_PARTITION_SPEF=$(METAL_VIEWS)/dfe_partition_$$corner.spef || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# Each check runs alone and to its end, whatever the others gave, and prints
# its verdict with the item lines of its log, as the grade's checks do.
METAL_CHECKS = identity-top_m8_metal gds-top_m8_metal top_m8_metal-pins outline-m8-metal \
               routed-floorplan-partition_m8_metal routed-floorplan-top_m8_metal hold-buffers-partition_m8_metal \
               hold-buffers-top_m8_metal ir-split-m8-metal scan-shift-m8-metal xcheck-m8-metal \
               latency-check-m8-metal flat-timing-m8-metal gatesim-top-m8-metal probe-order-fifo-gates-top_m8_metal
METAL_CHECKS_DIR = build/checks_m8_metal

metal-checks:
	@mkdir -p $(METAL_CHECKS_DIR)
	@failed=0; \
	for check in $(METAL_CHECKS); do \
	  if $(MAKE) --no-print-directory -j1 $$check > $(METAL_CHECKS_DIR)/$$check.log 2>&1; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  echo "$$verdict  $$check"; grep -E $(grade_check_items) $(METAL_CHECKS_DIR)/$$check.log | sed 's/^/    /'; \
	done; \
	[ $$failed -eq 0 ]
