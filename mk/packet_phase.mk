# ============================================================================
# packet_phase.mk : latency and rate after packets and output stalls
# ============================================================================
# The probe sends legal views at the link's full rate, one view a case, and
# judges each view on its own. A packet case puts a good one-word coefficient
# packet after the view's first P pairs (PACKET_PHASE_PAIRS, first and last
# P). A stall case holds out_ready low for L core cycles (PACKET_PHASE_LENGTHS)
# from cycle s of the view's first result (PACKET_PHASE_STARTS_6 and _8). A
# case fails when a result takes more than PACKET_PHASE_BOUND cycles from its
# pair's release to the output register (after a stall, more than the bound
# of the wait that the stall leaves, which falls to PACKET_PHASE_BOUND within
# 180 or 300 cycles of the rise of out_ready), when the releases or the
# results after the packet or the stall fall below the workload's rate, when
# the first release after a packet follows the read of its CRC word by more
# than PACKET_PHASE_HOLD cycles, or when a pair is not released and output
# exactly once, or a packet not written exactly once.
#
# The drain before a packet write empties the pipeline, so P matters through
# the partition of the next pair (P mod 4) and the slot of the next west
# result in the packed stream's frame of five (P mod 10 at two west results
# in four pairs). Those repeat every 20 pairs, and 0 to 40 runs each residue
# twice, with different link phases. After a stall the state repeats with
# the dealer's pace (7 or 5 cycles), the ports' alternate offers (2) and the
# west stream's beats (3 a result at 6, a frame of 12 at 8), which gives
# starts 0 to 41 at 6 and 0 to 59 at 8.
#
# Each grade's stall lengths are split into groups of PACKET_PHASE_SPLIT, and
# the groups run as separate simulations, PACKET_PHASE_JOBS at a time, each
# on one thread and within PACKET_PHASE_TIMEOUT seconds.
# PACKET_PHASE_SOURCE names the folder that holds the RTL, so that a copy
# with a planted fault can be run.
PACKET_PHASE_DIR      ?= build/packet_phase
PACKET_PHASE_SOURCE   ?= .
PACKET_PHASE_GRADES   ?= 6 8
PACKET_PHASE_FAMILIES ?= packet stall
PACKET_PHASE_PAIRS    ?= 0 40
PACKET_PHASE_LENGTHS  ?= 1 30
PACKET_PHASE_STARTS_6 ?= 0 41
PACKET_PHASE_STARTS_8 ?= 0 59
PACKET_PHASE_OFFSET   ?= 0
PACKET_PHASE_BOUND    ?= 42
PACKET_PHASE_HOLD     ?= 76
PACKET_PHASE_SPLIT    ?= 2
PACKET_PHASE_JOBS     ?= 8
PACKET_PHASE_TIMEOUT  ?= 900

packet_phase_run = $(PACKET_PHASE_DIR)/check

# ----------------------------------------------------------------------------
# Case groups
# ----------------------------------------------------------------------------
# $(call packet_phase_group,NAME,GRADE,PLUSARGS,CASES): one simulation, with
# its log, its exit status and the count of cases that it must report
define packet_phase_group
packet_phase_groups += $(1)
packet_phase_plan   += $(1):$(strip $(4))

$(packet_phase_run)/$(1).log:
	@timeout $(PACKET_PHASE_TIMEOUT) $(call simulate_x,$(packet_phase_run)/files.f,packet_phase_probe_tb, \
	  $(call simulation_defines,DFE_MULTIPLIERS=$(2)) $(call bench_parameters,MULTIPLIERS=$(2)) \
	  +release_bound=$(PACKET_PHASE_BOUND) +hold_bound=$(PACKET_PHASE_HOLD) +phase_offset=$(PACKET_PHASE_OFFSET) $(3)) > $$@ 2>&1; \
	echo $$$$? > $(packet_phase_run)/$(1).status
endef

packet_phase_groups :=
packet_phase_plan   :=

# Stall groups of a grade, as NAME:CASES:FIRST:LAST words for the lengths
# from FIRST to LAST: $(call packet_phase_stall_groups,GRADE)
packet_phase_stall_groups = $(shell \
  first=$(word 1,$(PACKET_PHASE_LENGTHS)); final=$(word 2,$(PACKET_PHASE_LENGTHS)); \
  starts=$$(( $(word 2,$(PACKET_PHASE_STARTS_$(1))) - $(word 1,$(PACKET_PHASE_STARTS_$(1))) + 1 )); \
  while [ $$first -le $$final ]; do \
    last=$$(( first + $(PACKET_PHASE_SPLIT) - 1 )); [ $$last -le $$final ] || last=$$final; \
    echo m$(1)-stall-$$first:$$(( (last - first + 1) * starts )):$$first:$$last; \
    first=$$(( last + 1 )); \
  done)

packet_phase_field = $(word $(1),$(subst :, ,$(2)))

# The stall groups come first, since they are the longest.
$(foreach grade,$(if $(filter stall,$(PACKET_PHASE_FAMILIES)),$(PACKET_PHASE_GRADES)), \
  $(foreach group,$(call packet_phase_stall_groups,$(grade)), \
    $(eval $(call packet_phase_group,$(call packet_phase_field,1,$(group)),$(grade), \
      +family=stall +length_first=$(call packet_phase_field,3,$(group)) +length_last=$(call packet_phase_field,4,$(group)) \
      +start_first=$(word 1,$(PACKET_PHASE_STARTS_$(grade))) +start_last=$(word 2,$(PACKET_PHASE_STARTS_$(grade))), \
      $(call packet_phase_field,2,$(group))))))

$(foreach grade,$(if $(filter packet,$(PACKET_PHASE_FAMILIES)),$(PACKET_PHASE_GRADES)), \
  $(eval $(call packet_phase_group,m$(grade)-packet,$(grade), \
    +family=packet +pairs_first=$(word 1,$(PACKET_PHASE_PAIRS)) +pairs_last=$(word 2,$(PACKET_PHASE_PAIRS)), \
    $(shell echo $$(( $(word 2,$(PACKET_PHASE_PAIRS)) - $(word 1,$(PACKET_PHASE_PAIRS)) + 1 ))))))

.PHONY: packet-phase-groups
packet-phase-groups: $(addprefix $(packet_phase_run)/,$(addsuffix .log,$(packet_phase_groups)))

# ----------------------------------------------------------------------------
# Probe
# ----------------------------------------------------------------------------
.PHONY: probe-packet-phase
probe-packet-phase:
	rm -rf $(packet_phase_run)
	mkdir -p $(packet_phase_run)
	$(PYTHON) -c 'import json; print("\n".join("$(PACKET_PHASE_SOURCE)/" + name for name in json.load(open("design.json"))["files"]))' \
	  > $(packet_phase_run)/files.f
	printf '%s\n' $(KIT_MODELS) tb/packet_phase_probe_tb.sv >> $(packet_phase_run)/files.f
	printf '%s\n' $(subst :, ,$(packet_phase_plan)) | paste -d ' ' - - > $(packet_phase_run)/plan
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(PACKET_PHASE_JOBS) packet-phase-groups SIMULATION_THREADS=1; \
	echo "$(words $(packet_phase_groups)) simulations, $(PACKET_PHASE_JOBS) at a time, in $$(( $$(date +%s) - start )) s"
	@$(PYTHON) scripts/packet_phase_summary.py --failure-text '$(simulation_assertion_failed)' $(packet_phase_run)

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The first two fault runs take a subset of the cases: the packet after 0 to
# 7 pairs, and stalls of 1 to 4 cycles from cycle 0 to 9 of the first result.
packet_phase_subset = PACKET_PHASE_PAIRS="0 7" PACKET_PHASE_LENGTHS="1 4" PACKET_PHASE_SPLIT=4 \
  PACKET_PHASE_STARTS_6="0 9" PACKET_PHASE_STARTS_8="0 9"

# $(call packet_phase_fault,NAME,CHECK,SETTINGS): the probe with SETTINGS,
# in the folder NAME, must fail, and every case must fail by CHECK
define packet_phase_fault
@if $(MAKE) --no-print-directory probe-packet-phase PACKET_PHASE_DIR=$(PACKET_PHASE_DIR)/$(1) $(3) \
     > $(PACKET_PHASE_DIR)/$(1)/check.log 2>&1; then \
  echo "$(1) did not fail the probe"; exit 1; \
fi; \
$(PYTHON) scripts/packet_phase_summary.py --expect $(2) --failure-text '$(simulation_assertion_failed)' \
  $(PACKET_PHASE_DIR)/$(1)/check
endef

.PHONY: fault-packet_phase_bound fault-dealer_pace_long fault-west_stage_unused fault-merger_in_turn

# With the latency bound at 36 cycles, below the 37 that every case takes,
# every case must fail by the bench's latency check.
fault-packet_phase_bound:
	rm -rf $(PACKET_PHASE_DIR)/packet_phase_bound
	mkdir -p $(PACKET_PHASE_DIR)/packet_phase_bound
	$(call packet_phase_fault,packet_phase_bound,latency,$(packet_phase_subset) PACKET_PHASE_BOUND=36)

# A dealer that releases to each partition one cycle later than its pair
# interval must fail every case by the bench's rate check.
fault-dealer_pace_long:
	$(call fault_copy,dealer_pace_long,$(PACKET_PHASE_DIR)/dealer_pace_long)
	$(call packet_phase_fault,dealer_pace_long,rate,$(packet_phase_subset) \
	  PACKET_PHASE_SOURCE=$(PACKET_PHASE_DIR)/dealer_pace_long)

# A three-beat collector that never uses its stage register must fail, at
# 6 multipliers, every stall of 27 to 30 cycles from cycle 0 to 9 of the
# first result by the latency check.
fault-west_stage_unused:
	$(call fault_copy,west_stage_unused,$(PACKET_PHASE_DIR)/west_stage_unused)
	$(call packet_phase_fault,west_stage_unused,latency,PACKET_PHASE_GRADES=6 PACKET_PHASE_FAMILIES=stall \
	  PACKET_PHASE_LENGTHS="27 30" PACKET_PHASE_SPLIT=4 PACKET_PHASE_STARTS_6="0 9" \
	  PACKET_PHASE_SOURCE=$(PACKET_PHASE_DIR)/west_stage_unused)

# A merger that takes a result of partition 1 or 3 only on its turn must
# fail, at 8 multipliers, the packet after one pair and every stall of 5 to
# 8 cycles from cycle 0 to 9 of the first result by the latency check.
fault-merger_in_turn:
	$(call fault_copy,merger_in_turn,$(PACKET_PHASE_DIR)/merger_in_turn)
	$(call packet_phase_fault,merger_in_turn,latency,PACKET_PHASE_GRADES=8 PACKET_PHASE_PAIRS="1 1" \
	  PACKET_PHASE_LENGTHS="5 8" PACKET_PHASE_SPLIT=4 PACKET_PHASE_STARTS_8="0 9" \
	  PACKET_PHASE_SOURCE=$(PACKET_PHASE_DIR)/merger_in_turn)

# ============================================================================
# Steps for CI
# ============================================================================
CI_PACKET_PHASE = probe-packet-phase fault-packet_phase_bound fault-dealer_pace_long fault-merger_in_turn \
                  fault-west_stage_unused
