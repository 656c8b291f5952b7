# ============================================================================
# formal_top.mk : proofs on the grade's partition buses and resets
# ============================================================================

# The grade top is proved with its partitions, link FIFO, collector,
# estimator and output stage replaced by free values, and the partition's
# input stage behind a bus that keeps what the top was shown to keep. Each
# check's output flags a violation. Gated clocks become register enables,
# and the property-directed reachability engine of ABC must prove every
# output. A time-out or any answer but "Property proved" fails the target.
TOP_BUS_MODEL    ?= tests/formal/top_bus.ys
CORE_RESET_MODEL ?= tests/formal/core_reset.ys
NEIGHBOUR_CHECK  ?= tests/formal/neighbour_beat_check.sv
BUS_RESET_CHECK  ?= tests/formal/bus_reset_check.sv
CORE_RESET_CHECK ?= tests/formal/core_reset_check.sv
PDR_SECONDS      ?= 600

# Partitions of the neighbour beat proof, in the order proved
NEIGHBOUR_PARTITIONS ?= 0 2 1 3

# Units whose outputs the bus model frees must leave no cell behind.
top_bus_cut = select -assert-none a:src=*/link_fifo.sv:* a:src=*/reset_control.sv:* \
  a:src=*/west_collector.sv:* a:src=*/scatter_estimator.sv:* a:src=*/output_stage.sv:* %u

# $(call formal_top,MODEL,CHECK,TOP,NAME,EXTRA): the check around the model,
# lowered to $(FORMAL_DIR)/NAME.aig. Undefined values, which the processes
# leave in multiplexer arms that no branch selects, become free values
# rather than constants.
formal_top = yosys -q -l $(FORMAL_DIR)/$(4).log \
    -p 'script $(1); read_verilog -sv $(2); hierarchy -top $(3); proc; flatten; opt_clean; setundef -anyseq; opt_clean; $(5); write_json $(FORMAL_DIR)/$(4)_gated.json' > /dev/null && \
  python3 tests/formal/clock_enables.py sg13g2_slgcp_1 $(FORMAL_DIR)/$(4)_gated.json $(FORMAL_DIR)/$(4).json && \
  yosys -q -l $(FORMAL_DIR)/$(4)_aiger.log \
    -p 'read_json $(FORMAL_DIR)/$(4).json; hierarchy -top $(3); script tests/formal/aiger.ys; write_aiger -zinit $(FORMAL_DIR)/$(4).aig' > /dev/null

# $(call formal_fault,NAME,TARGET,VARIABLES): runs TARGET in its own folder
# and passes only if the engine finds a counterexample
formal_fault = if $(MAKE) --no-print-directory $(2) FORMAL_DIR=$(FORMAL_DIR)/$(1) $(3) > $(FORMAL_DIR)/$(1).log 2>&1; then \
    echo "$(1) did not fail the proof"; exit 1; \
  fi; \
  grep -m1 'was asserted in frame' $(FORMAL_DIR)/$(1)/*_pdr.log

# ----------------------------------------------------------------------------
# Neighbour beat after its pair beat
# ----------------------------------------------------------------------------
# At every partition's pins, a pair beat taken is the last pair released to
# it, and in the next cycle, unless a core reset has begun, its neighbour
# beat is offered with the kind and word of section 4 of the specification.
# Each partition's output is proved on its own cone, the west ones first.
.PHONY: prove-neighbour-beat fault-neighbour_beat_later fault-dealer_tail_late
prove-neighbour-beat:
	mkdir -p $(FORMAL_DIR)
	$(call formal_top,$(TOP_BUS_MODEL),$(NEIGHBOUR_CHECK),neighbour_beat_check,neighbour_beat,$(top_bus_cut))
	rm -f $(FORMAL_DIR)/neighbour_beat_pdr.log
	for partition in $(NEIGHBOUR_PARTITIONS); do \
	  echo "partition $$partition" >> $(FORMAL_DIR)/neighbour_beat_pdr.log; \
	  timeout $(PDR_SECONDS) yosys-abc -c "read_aiger $(FORMAL_DIR)/neighbour_beat.aig; &get -n; &cone -O $$partition; &put; pdr" \
	    >> $(FORMAL_DIR)/neighbour_beat_pdr.log || exit 1; \
	  tail -1 $(FORMAL_DIR)/neighbour_beat_pdr.log | grep '^Property proved' || exit 1; \
	done

# The check asks for the neighbour beat two cycles after the pair beat. It
# must fail at every partition, which also shows that each partition's
# check sees pair beats taken.
fault-neighbour_beat_later:
	mkdir -p $(FORMAL_DIR)/neighbour_beat_later
	sed 's/NEIGHBOUR_DELAY = 1;/NEIGHBOUR_DELAY = 2;/' $(NEIGHBOUR_CHECK) > $(FORMAL_DIR)/neighbour_beat_later/neighbour_beat_check.sv
	grep -q 'NEIGHBOUR_DELAY = 2;' $(FORMAL_DIR)/neighbour_beat_later/neighbour_beat_check.sv
	@for partition in 0 1 2 3; do \
	  $(call formal_fault,neighbour_beat_later/partition$$partition,prove-neighbour-beat,NEIGHBOUR_PARTITIONS=$$partition \
	    NEIGHBOUR_CHECK=$(FORMAL_DIR)/neighbour_beat_later/neighbour_beat_check.sv); \
	done

# A copy of the RTL whose dealer loads a west neighbour beat one cycle late
fault-dealer_tail_late:
	rm -rf $(FORMAL_DIR)/dealer_tail_late
	mkdir -p $(FORMAL_DIR)/dealer_tail_late
	cp -r rtl $(FORMAL_DIR)/dealer_tail_late/
	patch -s -p1 -d $(FORMAL_DIR)/dealer_tail_late < tests/formal/dealer_tail_late.patch
	sed 's| rtl/| $(FORMAL_DIR)/dealer_tail_late/rtl/|g' $(TOP_BUS_MODEL) > $(FORMAL_DIR)/dealer_tail_late/top_bus.ys
	grep -q 'dealer_tail_late/rtl/top/pair_dealer.sv' $(FORMAL_DIR)/dealer_tail_late/top_bus.ys
	@$(call formal_fault,dealer_tail_late,prove-neighbour-beat,TOP_BUS_MODEL=$(FORMAL_DIR)/dealer_tail_late/top_bus.ys)

# ----------------------------------------------------------------------------
# Buses quiet in and after a core reset
# ----------------------------------------------------------------------------
# No partition's bus_valid is high while the core reset is asserted or in
# the first cycle after it, from any start state and under any reset
# sequence.
.PHONY: prove-reset-quiet fault-reset_quiet_longer
prove-reset-quiet:
	mkdir -p $(FORMAL_DIR)
	$(call formal_top,$(TOP_BUS_MODEL),$(BUS_RESET_CHECK),bus_reset_check,bus_reset,$(top_bus_cut))
	timeout $(PDR_SECONDS) yosys-abc -c 'read_aiger $(FORMAL_DIR)/bus_reset.aig; pdr' > $(FORMAL_DIR)/bus_reset_pdr.log
	grep '^Property proved' $(FORMAL_DIR)/bus_reset_pdr.log

# The check also forbids a beat in the second cycle after a reset.
fault-reset_quiet_longer:
	mkdir -p $(FORMAL_DIR)/reset_quiet_longer
	sed 's/QUIET_CYCLES = 1;/QUIET_CYCLES = 2;/' $(BUS_RESET_CHECK) > $(FORMAL_DIR)/reset_quiet_longer/bus_reset_check.sv
	grep -q 'QUIET_CYCLES = 2;' $(FORMAL_DIR)/reset_quiet_longer/bus_reset_check.sv
	@$(call formal_fault,reset_quiet_longer,prove-reset-quiet,BUS_RESET_CHECK=$(FORMAL_DIR)/reset_quiet_longer/bus_reset_check.sv)

# ----------------------------------------------------------------------------
# Length of a core reset at the partitions
# ----------------------------------------------------------------------------
# With rst_core_n held low for at least 8 cycles of clk_core, as the
# specification requires, every core reset at the partitions' pins lasts at
# least 8 cycles, whatever rst_link_n and clk_link do. Both clocks are free
# inputs here, so the registers of each domain load only on its own edges.
.PHONY: prove-reset-length fault-reset_length_nine
prove-reset-length:
	mkdir -p $(FORMAL_DIR)
	yosys -q -l $(FORMAL_DIR)/core_reset.log \
	  -p 'script $(CORE_RESET_MODEL); read_verilog -sv $(CORE_RESET_CHECK); hierarchy -top core_reset_check; proc; flatten; opt_clean; setundef -anyseq; opt_clean; select -assert-none t:sg13g2_slgcp_1; clk2fflogic; script tests/formal/aiger.ys; write_aiger -zinit $(FORMAL_DIR)/core_reset.aig' > /dev/null
	timeout $(PDR_SECONDS) yosys-abc -c 'read_aiger $(FORMAL_DIR)/core_reset.aig; pdr' > $(FORMAL_DIR)/core_reset_pdr.log
	grep '^Property proved' $(FORMAL_DIR)/core_reset_pdr.log

# The check asks for resets of at least 9 cycles.
fault-reset_length_nine:
	mkdir -p $(FORMAL_DIR)/reset_length_nine
	sed "s/RESET_CYCLES = 4'd8;/RESET_CYCLES = 4'd9;/" $(CORE_RESET_CHECK) > $(FORMAL_DIR)/reset_length_nine/core_reset_check.sv
	grep -q "RESET_CYCLES = 4'd9;" $(FORMAL_DIR)/reset_length_nine/core_reset_check.sv
	@$(call formal_fault,reset_length_nine,prove-reset-length,CORE_RESET_CHECK=$(FORMAL_DIR)/reset_length_nine/core_reset_check.sv)

# ----------------------------------------------------------------------------
# No relaunch in the partition behind the grade top
# ----------------------------------------------------------------------------
# The partition's input stage, fed by a bus that offers every neighbour beat
# in the cycle after its pair beat is taken, never relaunches a pair. The
# result credits are taken to stay within their eight, which the stage
# asserts in simulation but no proof shows.
RELAUNCH_MODEL ?= tests/formal/relaunch.ys
RELAUNCH_CHECK ?= tests/formal/relaunch_check.sv

.PHONY: prove-no-relaunch fault-relaunch_late_neighbour
prove-no-relaunch:
	mkdir -p $(FORMAL_DIR)
	$(call formal_top,$(RELAUNCH_MODEL),$(RELAUNCH_CHECK),relaunch_check,relaunch,)
	timeout $(PDR_SECONDS) yosys-abc -c 'read_aiger $(FORMAL_DIR)/relaunch.aig; pdr' > $(FORMAL_DIR)/relaunch_pdr.log
	grep '^Property proved' $(FORMAL_DIR)/relaunch_pdr.log

# The bus rule is dropped, so a neighbour beat may come late.
fault-relaunch_late_neighbour:
	mkdir -p $(FORMAL_DIR)/relaunch_late_neighbour
	sed 's/if (pair_taken && rst_core_n/if (1'"'"'b0 \&\& pair_taken \&\& rst_core_n/' $(RELAUNCH_CHECK) \
	  > $(FORMAL_DIR)/relaunch_late_neighbour/relaunch_check.sv
	grep -q "if (1'b0 && pair_taken" $(FORMAL_DIR)/relaunch_late_neighbour/relaunch_check.sv
	@$(call formal_fault,relaunch_late_neighbour,prove-no-relaunch,RELAUNCH_CHECK=$(FORMAL_DIR)/relaunch_late_neighbour/relaunch_check.sv)
