# ============================================================================
# handoff.mk : hand-off views of both levels
# ============================================================================
# GDS, netlist and parasitics of each routed level, its LEF and Liberty
# views, and its constraints of both modes
define handoff_target
.PHONY: handoff-$(1)
handoff-$(1):
	mkdir -p $(HANDOFF)/$(1)
	cp build/$(1)/final/$(design_$(1)).gds build/$(1)/final/$(design_$(1)).v \
	   build/$(1)/final/$(design_$(1)).spef $(HANDOFF)/$(1)/
	cp build/$(1)/abstract/$(design_$(1)).lef build/$(1)/abstract/$(design_$(1))_slow.lib \
	   build/$(1)/abstract/$(design_$(1))_typ.lib build/$(1)/abstract/$(design_$(1))_fast.lib $(HANDOFF)/$(1)/
	cp constraints/$(design_$(1)).sdc constraints/$(design_$(1))_shift.sdc $(HANDOFF)/$(1)/
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_target,$(level))))

handoff: $(foreach level,$(LEVELS),handoff-$(level))
	ls -l $(HANDOFF)/*

