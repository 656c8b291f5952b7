# ============================================================================
# revision_b.mk : RTL and reference netlist of revision B
# ============================================================================
# The Makefile does not include this file. The invalidate fold now stands in
# the RTL from which every top is built, so no layout needs revision B's
# metal-only ECO. The file, eco/metal_b_*, eco/invalidate_fold.patch,
# designs/dfe_top_m8_metal_b.json and signoff/dfe_top_m8_metal_b.toml run
# at commit f891285 (tag v1.3), whose RTL lacks the fold.
# Revision B keeps revision A's change and adds the invalidate fold. Its
# RTL is a copy of its own under build/revision_b/rtl, so that revision A's
# copy and checks stay as they are.
REVISION_B_DIR     = build/revision_b
REVISION_B_PATCHES = eco/path_length_reserve.patch eco/invalidate_fold.patch

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------
# The patches are applied in turn to a fresh copy, which replaces the last
# one only when its contents differ. Each call takes a folder of its own,
# since two makes may build the copy at once.
.PHONY: revision-b-rtl
revision-b-rtl:
	mkdir -p $(REVISION_B_DIR)
	@next=$$(mktemp -d $(REVISION_B_DIR)/next.XXXXXX) && cp -r rtl $$next/ && \
	for patch in $(REVISION_B_PATCHES); do \
	  patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $$next < $$patch || { rm -rf $$next; exit 1; }; \
	done; \
	if diff -r -q $$next/rtl $(REVISION_B_DIR)/rtl > /dev/null 2>&1; then \
	  rm -rf $$next; \
	else \
	  rm -rf $(REVISION_B_DIR)/rtl && mv $$next/rtl $(REVISION_B_DIR)/rtl && rm -rf $$next; \
	fi

# ============================================================================
# Reference netlist
# ============================================================================
# The patched top goes through the grade top's own synthesis on the updated
# kit, with revision A's partition views as the macro. Synthesis draws the
# cells of every unit anew on any change of the text, and sign-off's
# equivalence then leaves products of the scatter estimator undecided
# against the base's layout. The reference therefore takes the dealer, the
# one unit whose text changed, from that run, and every other unit from a
# run of the base's text with the same settings, whose flat netlist must be
# the base's synthesized netlist byte for byte.
METAL_B_WORK      = build/top_m8_metal_b
METAL_B_PARTITION = build/partition_m8_metal
metal_b_synth     = $(METAL_B_WORK)/synth/dfe_top.v
metal_b_units     = $(METAL_B_WORK)/units
metal_b_sources   = $(patsubst rtl/%,$(abspath $(REVISION_B_DIR))/rtl/%,rtl/common/dfe_clock_gate.sv rtl/common/dfe_sync.sv \
                      $(sort $(wildcard rtl/top/*.sv)))
metal_b_views     = PARTITION_VIEWS=$(abspath $(METAL_B_PARTITION))/abstract \
                    PARTITION_GDS=$(abspath $(METAL_B_PARTITION))/final/dfe_partition.gds

# Layout and timing scripts of revision B run on four threads.
THREADS_metal_b = 4

.PHONY: top_m8_metal_b-synth
top_m8_metal_b-synth: THREADS_top_m8 = $(THREADS_metal_b)
top_m8_metal_b-synth: revision-b-rtl
	rm -rf $(metal_b_units)
	mkdir -p $(metal_b_units) $(dir $(metal_b_synth))
	$(call flow,top_m8,$(abspath $(metal_b_units))/base/synth/dfe_top.v WORK_HOME=$(abspath $(metal_b_units))/base \
	  $(metal_b_views) SYNTH_UNITS_NETLIST=$(abspath $(metal_b_units))/base.v)
	$(call flow,top_m8,$(abspath $(metal_b_units))/revision/synth/dfe_top.v WORK_HOME=$(abspath $(metal_b_units))/revision \
	  VERILOG_FILES="$(metal_b_sources)" $(metal_b_views) SYNTH_UNITS_NETLIST=$(abspath $(metal_b_units))/revision.v)
	@cmp -s $(metal_b_units)/base/synth/dfe_top.v $(results_top_m8)/1_2_yosys.v \
	  && echo "PASS  units     the base's text with revision A's partition views gives the base's synthesized netlist" \
	  || { echo "FAIL  units     $(metal_b_units)/base/synth/dfe_top.v differs from $(results_top_m8)/1_2_yosys.v"; exit 1; }
	$(PYTHON) eco/metal_b_reference.py --base-flat $(results_top_m8)/1_2_yosys.v --base-units $(metal_b_units)/base.v \
	  --revision-units $(metal_b_units)/revision.v --module pair_dealer --instance u_pair_dealer --out $(metal_b_synth)
	grep -q 'invalidate_written' $(metal_b_synth)

# ============================================================================
# Place of the fold
# ============================================================================
# Both candidate places are listed on the routed base top at the slow
# corner: the nets that each would tap with their layers and loads, the
# slack through them and the nearest free spares. The listing chose the
# dealer's sequence code, and the patch was written for it.
.PHONY: top_m8_metal_b-place
top_m8_metal_b-place: top_m8_metal_b-base-parasitics
	mkdir -p $(METAL_B_WORK)/place
	PLACE_DB=$(metal_b_base_db) PLACE_LIBS="$(call kit_libs,$(kit_platform),slow) $(GRADE_VIEWS)/dfe_partition_slow.lib" \
	  PLACE_SDC=constraints/dfe_top.sdc PLACE_SPEF=$(metal_b_base_spef)_slow.spef \
	  $(call layout_script,eco/metal_b_place.tcl,$(THREADS_metal_b)) > $(METAL_B_WORK)/place/place.log 2>&1 \
	  || { tail -5 $(METAL_B_WORK)/place/place.log; exit 1; }
	grep -E '^(place|FAIL)' $(METAL_B_WORK)/place/place.log

# ============================================================================
# Changed registers
# ============================================================================
# The reference is proved against the routed base top, register by
# register, and every point that differs is listed. The new register has no
# partner in the base, so it is cut into an input port of both sides first
# (eco/metal_b_cut.tcl).
metal_b_lefs      = $(metal_kit_lefs) $(METAL_B_PARTITION)/abstract/dfe_partition.lef
metal_b_base_db   = $(results_top_m8)/6_final.odb
metal_b_registers = $(METAL_B_WORK)/registers.txt
metal_b_flag      = u_pair_dealer.invalidate_written$$_DFFE_PN0P_
metal_b_cut_port  = invalidate_written_q
METAL_B_REPORT   ?= $(METAL_B_WORK)/compare/equivalence_base/report.json

.PHONY: top_m8_metal_b-compare top_m8_metal_b-registers
top_m8_metal_b-compare: THREADS_top_m8 = $(THREADS_metal_b)
top_m8_metal_b-compare: top_m8_metal_b-synth
	rm -rf $(METAL_B_WORK)/compare
	mkdir -p $(METAL_B_WORK)/compare
	METAL_LEFS="$(metal_b_lefs)" METAL_NETLIST=$(metal_b_synth) METAL_DB=$(METAL_B_WORK)/compare/synth.odb \
	  METAL_DESIGN=dfe_top $(call layout_script,eco/metal_reference.tcl,$(THREADS_metal_b)) \
	  > $(METAL_B_WORK)/compare/synth.log 2>&1 || { tail -5 $(METAL_B_WORK)/compare/synth.log; exit 1; }
	CUT_DB=$(METAL_B_WORK)/compare/synth.odb CUT_OUT=$(METAL_B_WORK)/compare/reference.odb CUT_PORT=$(metal_b_cut_port) \
	  CUT_REGISTER='$(metal_b_flag)' $(call layout_script,eco/metal_b_cut.tcl,$(THREADS_metal_b)) \
	  > $(METAL_B_WORK)/compare/cut_reference.log 2>&1 || { tail -5 $(METAL_B_WORK)/compare/cut_reference.log; exit 1; }
	CUT_DB=$(metal_b_base_db) CUT_OUT=$(METAL_B_WORK)/compare/base.odb CUT_PORT=$(metal_b_cut_port) \
	  $(call layout_script,eco/metal_b_cut.tcl,$(THREADS_metal_b)) \
	  > $(METAL_B_WORK)/compare/cut_base.log 2>&1 || { tail -5 $(METAL_B_WORK)/compare/cut_base.log; exit 1; }
	$(call flow_check,top_m8,stage-equivalence \
	  WORK_HOME=$(abspath $(METAL_B_WORK)/compare) PARTITION_VIEWS=$(abspath $(METAL_B_PARTITION))/abstract \
	  EQUIVALENCE_STAGE=base EQUIVALENCE_DB=$(abspath $(METAL_B_WORK))/compare/base.odb \
	  EQUIVALENCE_REFERENCE=reference EQUIVALENCE_REFERENCE_DB=$(abspath $(METAL_B_WORK))/compare/reference.odb \
	  EQUIVALENCE_REPORTED=1000 EQUIVALENCE_DIFFERENT=1) > $(METAL_B_WORK)/compare/compare.log 2>&1 \
	  || { tail -5 $(METAL_B_WORK)/compare/compare.log; exit 1; }
	$(MAKE) --no-print-directory top_m8_metal_b-registers

# The fold may change bits 2 and 1 of the dealer's sequence code, and both.
top_m8_metal_b-registers:
	tclsh eco/metal_registers.tcl -report $(METAL_B_REPORT) -reference $(metal_b_synth) -out $(metal_b_registers) \
	  -allowed '^u_pair_dealer\.east_sequence_code\[(1|2)\]\$$' \
	  -expected 'u_pair_dealer\.east_sequence_code\[[12]\]\$$\S+' -label "bits 2 and 1 of the dealer's sequence code"

# ============================================================================
# Revised layout
# ============================================================================
# The base top's routed DEF is copied first, because sign-off compares the
# revision with it. The edit builds the fold from spare cells beside the
# dealer, a scratch session routes the changed nets and the branches of the
# tapped nets with every other wire held, and their wiring is spliced into
# the patched DEF.
METAL_B_RESULTS  = $(METAL_B_WORK)/results
METAL_B_FINAL    = $(METAL_B_WORK)/final
metal_b_eco_dir  = $(METAL_B_WORK)/eco
metal_b_routes   = $(METAL_B_WORK)/route
METAL_B_EDIT_DEF ?= $(METAL_B_WORK)/start.def

.PHONY: top_m8_metal_b-layout top_m8_metal_b-edit top_m8_metal_b-gds
top_m8_metal_b-layout: top_m8_metal_b-compare
	mkdir -p $(METAL_B_RESULTS) $(METAL_B_FINAL)
	cp $(METAL_TOP_BASE)/final/dfe_top.def $(METAL_B_WORK)/start.def
	: > $(METAL_B_WORK)/avoid.txt
	@for attempt in 1 2 3 4 5 6; do \
	  $(MAKE) --no-print-directory top_m8_metal_b-edit METAL_AVOID="$$(cat $(METAL_B_WORK)/avoid.txt)" || exit 1; \
	  if METAL_DEF=$(metal_b_eco_dir)/patched.def METAL_NETS=$(metal_b_eco_dir)/nets.txt METAL_LEFS="$(metal_b_lefs)" \
	       METAL_OUT=$(metal_b_routes) $(call layout_script,eco/metal_route.tcl,$(THREADS_metal_b)) \
	       > $(METAL_B_WORK)/route.log 2>&1; then \
	    break; \
	  fi; \
	  shut=$$(grep -oE 'No access point for [^/ ]+/' $(METAL_B_WORK)/route.log | sed -E 's|.* ([^ ]+)/$$|\1|' | sort -u); \
	  if [ -z "$$shut" ] || [ $$attempt -eq 6 ]; then tail -20 $(METAL_B_WORK)/route.log; exit 1; fi; \
	  for name in $$shut; do \
	    if grep -qxF "$$name" $(METAL_B_WORK)/avoid.txt; then echo "FAIL  route $$name is shut in again"; exit 1; fi; \
	    echo "$$name" >> $(METAL_B_WORK)/avoid.txt; \
	  done; \
	  echo "metal: attempt $$attempt, the router found no access to" $$shut; \
	done
	grep -E "^(PASS|FAIL)  |^metal:" $(METAL_B_WORK)/route.log
	tclsh eco/metal_splice.tcl -patched $(metal_b_eco_dir)/patched.def -routed $(metal_b_routes)/routed.def \
	  -nets $(metal_b_eco_dir)/nets.txt -branches $(metal_b_routes)/branches.tsv -out $(METAL_B_RESULTS)/dfe_top.def
	METAL_DEF=$(METAL_B_RESULTS)/dfe_top.def METAL_LEFS="$(metal_b_lefs)" METAL_OUT=$(METAL_B_RESULTS) \
	  $(call layout_script,eco/metal_finish.tcl,$(THREADS_metal_b)) > $(METAL_B_WORK)/finish.log 2>&1 \
	  || { tail -20 $(METAL_B_WORK)/finish.log; exit 1; }
	grep -E "^(PASS|FAIL)  " $(METAL_B_WORK)/finish.log
	cp $(METAL_B_RESULTS)/dfe_top.def $(METAL_B_FINAL)/dfe_top.def
	cp $(METAL_B_RESULTS)/6_final.v $(METAL_B_FINAL)/dfe_top.v
	$(MAKE) --no-print-directory top_m8_metal_b-gds

# The edit alone, on the copied start layout
top_m8_metal_b-edit:
	mkdir -p $(metal_b_eco_dir)
	METAL_DEF=$(METAL_B_EDIT_DEF) METAL_LEFS="$(metal_b_lefs)" METAL_REGISTERS=$(metal_b_registers) \
	  METAL_OUT=$(metal_b_eco_dir) $(call layout_script,eco/metal_b_eco.tcl,$(THREADS_metal_b)) \
	  > $(metal_b_eco_dir)/eco.log 2>&1 || { grep -E "^(PASS|FAIL)  " $(metal_b_eco_dir)/eco.log; tail -5 $(metal_b_eco_dir)/eco.log; exit 1; }
	grep -E "^(PASS|FAIL)  |^metal:" $(metal_b_eco_dir)/eco.log

# The GDS is streamed from the revised DEF as the base top's is, with
# revision A's partition.
top_m8_metal_b-gds:
	$(MAKE) --no-print-directory top_m8_metal-gds METAL_TOP_DIR=$(METAL_B_WORK) METAL_TOP_FINAL=$(METAL_B_FINAL)

# ============================================================================
# Parasitics and views
# ============================================================================
# Corner parasitics of the top's own nets are extracted from the revised
# DEF as the grade top's flat timing extracts them, and each corner's timing
# view is written from the revised database with its own corner's file, in
# a session of its own, with revision A's partition views.
METAL_B_ABSTRACT = $(METAL_B_WORK)/abstract
metal_b_spef     = $(METAL_B_WORK)/parasitics/dfe_top

.PHONY: top_m8_metal_b top_m8_metal_b-parasitics top_m8_metal_b-views
top_m8_metal_b-parasitics:
	$(MAKE) --no-print-directory top_m8-corner-parasitics GRADE_TOP_ROUTED_DEF=$(METAL_B_FINAL)/dfe_top.def \
	  grade_top_spef=$(metal_b_spef) grade_lef=$(METAL_VIEWS)/dfe_partition.lef

top_m8_metal_b-views:
	mkdir -p $(METAL_B_ABSTRACT)
	grep -v '^ *set_driving_cell' constraints/dfe_top.sdc > $(METAL_B_ABSTRACT)/dfe_top_views.sdc
	for corner in slow typ fast; do \
	  mkdir -p $(METAL_B_WORK)/views/$$corner; \
	  ln -sf $(abspath $(METAL_B_RESULTS))/6_final.odb $(METAL_B_WORK)/views/$$corner/6_final.odb; \
	  ln -sf $(abspath $(metal_b_spef))_$$corner.spef $(METAL_B_WORK)/views/$$corner/6_final.spef; \
	  lef=$$([ $$corner = slow ] && echo $(METAL_B_ABSTRACT)/dfe_top.lef); \
	  env DESIGN_NAME=dfe_top VIEW_CORNER=$$corner RESULTS_DIR=$(METAL_B_WORK)/views/$$corner \
	    VIEW_SDC=$(METAL_B_ABSTRACT)/dfe_top_views.sdc VIEW_DIR=$(METAL_B_ABSTRACT) $${lef:+VIEW_LEF=$$lef} \
	    SLOW_LIB_FILES="$(call metal_libs,slow)" TYP_LIB_FILES="$(call metal_libs,typ)" \
	    FAST_LIB_FILES="$(call metal_libs,fast)" \
	    $(call layout_script,flow/scripts/write_views.tcl,$(THREADS_metal_b)) > $(METAL_B_WORK)/views_$$corner.log 2>&1 \
	    || { tail -20 $(METAL_B_WORK)/views_$$corner.log; exit 1; }; \
	done

# The revision ends with the timing of its changed paths, which stops it on
# any negative slack.
top_m8_metal_b: top_m8_metal_b-layout
	$(MAKE) --no-print-directory top_m8_metal_b-parasitics
	$(MAKE) --no-print-directory top_m8_metal_b-views
	$(MAKE) --no-print-directory top_m8_metal_b-base-parasitics
	$(MAKE) --no-print-directory top_m8_metal_b-timing
	ls -l $(METAL_B_FINAL) $(METAL_B_ABSTRACT) $(METAL_B_WORK)/parasitics

# ============================================================================
# Timing of the changed paths
# ============================================================================
# Base and revision are timed alike, each mode at each corner in a session
# of its own, on their corner parasitics. The base's figures are the
# changed paths before the edit; the flag's paths are new, and absent there.
# The base's parasitics are extracted into revision B's folder, since the
# grade's own checks write the base top's copy at the same time.
metal_b_base_spef = $(METAL_B_WORK)/base_parasitics/dfe_top

.PHONY: top_m8_metal_b-base-parasitics
top_m8_metal_b-base-parasitics:
	$(MAKE) --no-print-directory top_m8-corner-parasitics GRADE_TOP_ROUTED_DEF=$(METAL_TOP_BASE)/final/dfe_top.def \
	  grade_top_spef=$(metal_b_base_spef)

METAL_B_TIMING = $(METAL_B_WORK)/timing
metal_b_sdc_func  = constraints/dfe_top.sdc
metal_b_sdc_shift = constraints/dfe_top_shift.sdc
metal_b_top_libs  = $(call kit_libs,$(kit_platform),$(1)) $(2)/dfe_partition_$(1).lib

.PHONY: top_m8_metal_b-timing
top_m8_metal_b-timing:
	@mkdir -p $(METAL_B_TIMING)
	@failed=0; \
	for layout in base revision; do \
	  for mode in func shift; do \
	    for corner in slow typ fast; do \
	      log=$(METAL_B_TIMING)/$${layout}_$${mode}_$${corner}.log; \
	      case $$layout in \
	        base) db=$(metal_b_base_db); spef=$(metal_b_base_spef); views=$(GRADE_VIEWS); absent=1;; \
	        *) db=$(METAL_B_RESULTS)/6_final.odb; spef=$(metal_b_spef); views=$(METAL_VIEWS); absent=;; \
	      esac; \
	      sdc=$$([ $$mode = func ] && echo $(metal_b_sdc_func) || echo $(metal_b_sdc_shift)); \
	      case $$corner in slow) libs="$(call metal_b_top_libs,slow,VIEWS)";; \
	                       typ) libs="$(call metal_b_top_libs,typ,VIEWS)";; \
	                       *) libs="$(call metal_b_top_libs,fast,VIEWS)";; esac; \
	      libs=$$(echo "$$libs" | sed "s|VIEWS|$$views|"); \
	      METAL_DB=$$db METAL_LIBS="$$libs" METAL_SPEF=$${spef}_$$corner.spef METAL_SDC=$$sdc METAL_ABSENT=$$absent \
	        METAL_CLAMP=$(metal_b_eco_dir)/changed.txt METAL_TITLE="$$mode $$corner" \
	        $(call layout_script,eco/metal_timing.tcl,$(THREADS_metal_b)) > $$log 2>&1 || failed=1; \
	      grep -E "^timing:|^FAIL" $$log | sed "s/^/$$layout /"; \
	    done; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# ============================================================================
# Identity with the base top
# ============================================================================
# Revision B changes wiring only, so its outline, rows, pins and partition
# places must be the base top's (the project's identity check).
METAL_B_DEF ?= $(METAL_B_FINAL)/dfe_top.def

.PHONY: identity-top_m8_metal_b
identity-top_m8_metal_b:
	$(MAKE) --no-print-directory eco-identity-top FROZEN_TOP_DEF=$(METAL_TOP_BASE)/final/dfe_top.def ECO_TOP_DEF=$(METAL_B_DEF)

# ============================================================================
# Merged GDS and masks
# ============================================================================
# The partition cell of revision B's GDS must be revision A's partition
# exactly. Revision A's top holds the same partition, so an XOR of the two
# tops names the masks that revision B re-makes, none of which may be a
# held layer.
METAL_B_GDS     ?= $(METAL_B_FINAL)/dfe_top.gds
METAL_B_XOR_DIR ?= $(METAL_B_WORK)/xor
metal_b_held     = Metal5 Via4 TopMetal1 TopVia1 TopMetal2 TopVia2

.PHONY: gds-top_m8_metal_b
gds-top_m8_metal_b:
	@mkdir -p $(METAL_B_XOR_DIR)
	@$(call metal_xor,$(METAL_B_GDS),$(METAL_PARTITION_GDS),$(METAL_B_XOR_DIR)/merged.log,-ta dfe_partition -tb dfe_partition)
	@$(call metal_xor,$(METAL_TOP_GDS),$(METAL_B_GDS),$(METAL_B_XOR_DIR)/top.log)
	@$(metal_layer_names) | sort -u > $(METAL_B_XOR_DIR)/names.txt
	@$(call metal_layers,$(METAL_B_XOR_DIR)/top.log) | join - $(METAL_B_XOR_DIR)/names.txt -a 1 > $(METAL_B_XOR_DIR)/top.named
	@failed=0; \
	if grep -q '^No differences found' $(METAL_B_XOR_DIR)/merged.log; then \
	  echo "PASS  merged        the dfe_partition cell of $(METAL_B_GDS) equals $(METAL_PARTITION_GDS)"; \
	else \
	  echo "FAIL  merged        the dfe_partition cell of $(METAL_B_GDS) differs from $(METAL_PARTITION_GDS)"; failed=1; \
	fi; \
	masks=$$(sed -E 's|^([^ ]+) (.+)$$|\2 (\1)|' $(METAL_B_XOR_DIR)/top.named | paste -s -d ',' | sed 's/,/, /g'); \
	held=$$(awk -v held="$(metal_b_held)" 'BEGIN { split(held, names, " ") } { for (i in names) if ($$2 == names[i]) print $$2 }' \
	  $(METAL_B_XOR_DIR)/top.named | paste -s -d ' '); \
	if [ -z "$$masks" ]; then \
	  echo "FAIL  masks         revision B's top equals revision A's top on every layer"; failed=1; \
	elif [ -n "$$held" ]; then \
	  echo "FAIL  masks         revision B differs from revision A's top on held layers: $$held"; failed=1; \
	else \
	  echo "PASS  masks         against revision A's top, revision B re-makes $$masks"; \
	fi; \
	[ $$failed -eq 0 ]

# ============================================================================
# Own checks of revision B
# ============================================================================
# The grade's checks on revision B's layout and netlist, with revision A's
# partition and revision B's copy of the RTL.
.PHONY: outline-m8-metal-b routed-floorplan-top_m8_metal_b hold-buffers-top_m8_metal_b ir-split-m8-metal-b
.PHONY: scan-shift-m8-metal-b xcheck-m8-metal-b xcheck-m8-metal-b-run latency-check-m8-metal-b
.PHONY: flat-timing-m8-metal-b gatesim-top-m8-metal-b metal-b-checks plant-xcheck_fold_unreset

outline-m8-metal-b:
	$(MAKE) --no-print-directory outline-m8 GRADE_ROUTED_DEF=$(METAL_FINAL)/dfe_partition.def \
	  GRADE_TOP_ROUTED_DEF=$(METAL_B_DEF)

routed-floorplan-top_m8_metal_b:
	$(MAKE) --no-print-directory floorplan-top_m8 TOP_M8_DEF=$(METAL_B_DEF) THREADS_top_m8=2

# The revision adds no cell, so the repairs' counts in the base's stage
# logs stand.
hold-buffers-top_m8_metal_b: THREADS_top_m8 = 2
hold-buffers-top_m8_metal_b:
	$(call flow_check,top_m8,own-check CHECK_SCRIPT=scripts/hold_buffers.tcl \
	  CHECK_DEF=$(METAL_B_DEF) CHECK_LOGS="$(logs_top_m8)/[2-6]_*.log")

ir-split-m8-metal-b:
	$(MAKE) --no-print-directory ir-split IR_PARTITION=$(SIGNOFF)/dfe_partition_m8_metal/ir \
	  IR_TOP=$(SIGNOFF)/dfe_top_m8_metal_b/ir

# The scan trace names every spare flop that drives a net, and those must be
# exactly the flops that the edit used.
METAL_B_SPARES ?= $(metal_b_eco_dir)/spares.tsv
METAL_B_SCAN   ?= build/scan_m8_metal_b

scan-shift-m8-metal-b:
	$(MAKE) --no-print-directory -j1 scan-shift SCAN_DIR=$(METAL_B_SCAN) \
	  SCAN_PARTITION_NETLIST=$(METAL_FINAL)/dfe_partition.v SCAN_TOP_NETLIST=$(METAL_B_FINAL)/dfe_top.v
	@used=$$(awk -F'\t' '$$2 ~ /^sg13g2_dfrbp/ { print $$1 }' $(METAL_B_SPARES) | sort | paste -s -d ' '); \
	named=$$(sed -n 's/^flop without a scan input in use: //p' $(METAL_B_SCAN)/top/trace.log | sort | paste -s -d ' '); \
	if [ -n "$$used" ] && [ "$$used" = "$$named" ]; then \
	  echo "PASS  spare_flops   the spare flops in use are those of the edit: $$named"; \
	else \
	  echo "FAIL  spare_flops   the scan trace names '$$named' where the edit used '$$used'"; exit 1; \
	fi

# The four-state check samples the fold's flag too (DFE_INVALIDATE_FOLD).
xcheck-m8-metal-b: revision-b-rtl
	$(MAKE) --no-print-directory xcheck-m8-metal-b-run

xcheck-m8-metal-b-run:
	$(MAKE) --no-print-directory xcheck MULTIPLIERS=8 XCHECK_DIR=build/xcheck_m8_metal_b \
	  XCHECK_DESIGN=designs/dfe_top_m8_metal_b.json XCHECK_DEFINES=DFE_INVALIDATE_FOLD

# The flag without its reset, planted in revision B's copy of the RTL, must
# fail the four-state check.
plant-xcheck_fold_unreset:
	patch -s -p1 --fuzz=0 -d $(REVISION_B_DIR) < tests/faults/xcheck_fold_unreset.patch

latency-check-m8-metal-b: revision-b-rtl
	$(MAKE) --no-print-directory latency-check MULTIPLIERS=8 LATENCY_DIR=build/latency_m8_metal_b \
	  LATENCY_SOURCE=$(REVISION_B_DIR)

gatesim-top-m8-metal-b:
	$(MAKE) --no-print-directory gatesim-top GATESIM_DIR=build/gatesim_m8_metal_b \
	  GATESIM_DESIGN=designs/dfe_top_m8_metal_b.json \
	  GATESIM_NETLISTS="$(METAL_B_FINAL)/dfe_top.v $(METAL_FINAL)/dfe_partition.v"

# Revision B's top and revision A's partition, each with its own corner
# parasitics, one corner at a time on the updated kit's Liberty. Revision
# A's hierarchy (make flat-timing-m8-metal) gives the figures before.
flat-timing-m8-metal-b:
	@failed=0; \
	for corner in slow fast; do \
	  $(MAKE) --no-print-directory flat-timing FLAT_DIR=build/flat_timing_m8_metal_b FLAT_CORNERS=$$corner \
	    FLAT_LEVEL=top_m8 THREADS_top_m8=4 FLAT_PLATFORM=$(abspath $(kit_platform)) \
	    FLAT_TOP_NETLIST=$(METAL_B_FINAL)/dfe_top.v FLAT_TOP_SPEF=$(metal_b_spef)_$$corner.spef \
	    FLAT_PARTITION_NETLIST=$(METAL_FINAL)/dfe_partition.v \
	    FLAT_PARTITION_SPEF=$(METAL_VIEWS)/dfe_partition_$$corner.spef || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# Each check runs alone and to its end, whatever the others gave.
METAL_B_CHECKS = identity-top_m8_metal_b gds-top_m8_metal_b outline-m8-metal-b routed-floorplan-top_m8_metal_b \
                 hold-buffers-top_m8_metal_b ir-split-m8-metal-b scan-shift-m8-metal-b xcheck-m8-metal-b \
                 latency-check-m8-metal-b flat-timing-m8-metal-b gatesim-top-m8-metal-b top_m8_metal_b-timing \
                 probe-order-fifo-b-gates fault-fold_gates_base
METAL_B_CHECKS_DIR = build/checks_m8_metal_b

metal-b-checks:
	@mkdir -p $(METAL_B_CHECKS_DIR)
	@failed=0; \
	for check in $(METAL_B_CHECKS); do \
	  if $(MAKE) --no-print-directory -j1 $$check > $(METAL_B_CHECKS_DIR)/$$check.log 2>&1; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  echo "$$verdict  $$check"; grep -E $(grade_check_items) $(METAL_B_CHECKS_DIR)/$$check.log | sed 's/^/    /'; \
	done; \
	[ $$failed -eq 0 ]

# Picture of the edit, for the run records
.PHONY: top_m8_metal_b-image
top_m8_metal_b-image:
	QT_QPA_PLATFORM=offscreen METAL_DEF=$(METAL_B_FINAL)/dfe_top.def METAL_LEFS="$(metal_b_lefs)" \
	  METAL_SPARES=$(metal_b_eco_dir)/spares.tsv METAL_NETS=$(metal_b_eco_dir)/nets.txt \
	  METAL_CLAMP_GATES="$$(cut -f2 $(metal_b_eco_dir)/changed.txt | sed 's|/[A-Z]*$$||' | sort -u | paste -s -d " ")" \
	  METAL_IMAGE=$(METAL_B_WORK)/edit.png METAL_RESOLUTION=0.5 \
	  openroad -no_splash -gui eco/metal_image.tcl > $(METAL_B_WORK)/image.log 2>&1 \
	  || { tail -5 $(METAL_B_WORK)/image.log; exit 1; }
	test -s $(METAL_B_WORK)/edit.png

# ============================================================================
# Faults of revision B's own checks
# ============================================================================
# A list of the edit's spares without its flop must fail the spare flops
# in use, and a square of TopMetal2 added to a copy of revision B's GDS
# must fail the masks.
METAL_B_FAULTS = $(FAULTS)/metal_b

.PHONY: fault-metal_b_spare_flop_unlisted fault-metal_b_gds_shape
fault-metal_b_spare_flop_unlisted:
	rm -rf $(METAL_B_FAULTS)/spare_flop_unlisted
	mkdir -p $(METAL_B_FAULTS)/spare_flop_unlisted
	awk -F'\t' '$$2 !~ /^sg13g2_dfrbp/' $(metal_b_eco_dir)/spares.tsv > $(METAL_B_FAULTS)/spare_flop_unlisted/spares.tsv
	@if $(MAKE) --no-print-directory scan-shift-m8-metal-b METAL_B_SPARES=$(METAL_B_FAULTS)/spare_flop_unlisted/spares.tsv \
	     METAL_B_SCAN=$(METAL_B_FAULTS)/spare_flop_unlisted/scan > $(METAL_B_FAULTS)/spare_flop_unlisted/check.log 2>&1; then \
	  echo "metal_b_spare_flop_unlisted did not fail spare_flops"; exit 1; \
	fi
	grep -m1 '^FAIL  spare_flops' $(METAL_B_FAULTS)/spare_flop_unlisted/check.log

fault-metal_b_gds_shape:
	rm -rf $(METAL_B_FAULTS)/gds_shape
	mkdir -p $(METAL_B_FAULTS)/gds_shape
	$(or $(PYTHON_EXE),python3) -c 'import klayout.db as db; layout = db.Layout(); layout.read("$(METAL_B_GDS)"); \
	  layout.top_cell().shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 10000, 10000)); \
	  layout.write("$(METAL_B_FAULTS)/gds_shape/dfe_top.gds")'
	@if $(MAKE) --no-print-directory gds-top_m8_metal_b METAL_B_GDS=$(METAL_B_FAULTS)/gds_shape/dfe_top.gds \
	     METAL_B_XOR_DIR=$(METAL_B_FAULTS)/gds_shape/xor > $(METAL_B_FAULTS)/gds_shape/check.log 2>&1; then \
	  echo "metal_b_gds_shape did not fail masks"; exit 1; \
	fi
	grep -m1 '^FAIL  masks ' $(METAL_B_FAULTS)/gds_shape/check.log
