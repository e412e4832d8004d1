# Hand-off views of every level from its final database, into build/handoff/LEVEL: layout, abstract, Liberty at the
# slow, typical and fast corners with an early view of each for min delays (flow-views), netlist, SPEF at each corner and the constraints of each mode.
# None of them is committed.

HANDOFF := build/handoff

# The slice's constraints are written with all three corners loaded, since its port budgets follow its named
# registers' offsets from the mean clock arrival at each corner that the session has (constraints/dir_slice_references.tcl);
# a partition's at the slow corner.
handoff_sdc_corners = $(if $(filter dir_slice,$(1)),slow typical fast,slow)

define handoff_level

$(HANDOFF)/$(1)/$(1).gds: $(FLOW_BUILD)/$(1)/6_eco.gds $(FLOW_BUILD)/$(1)/views/$(1).lef flow/scripts/handoff.tcl flow/scripts/liberty_mend.tcl scripts/clock_reach.tcl \
    constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(wildcard constraints/$(1)_references.tcl)
	mkdir -p $(HANDOFF)/$(1)
	cp $(FLOW_BUILD)/$(1)/views/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	cp $(FLOW_BUILD)/$(1)/views/$(1)_slow.lib $(HANDOFF)/$(1)/$(1)_slow.lib
	cp $(FLOW_BUILD)/$(1)/views/$(1)_typical.lib $(HANDOFF)/$(1)/$(1)_typical.lib
	cp $(FLOW_BUILD)/$(1)/views/$(1)_fast.lib $(HANDOFF)/$(1)/$(1)_fast.lib
	cp $(FLOW_BUILD)/$(1)/views/$(1)_slow_early.lib $(FLOW_BUILD)/$(1)/views/$(1)_typical_early.lib \
	  $(FLOW_BUILD)/$(1)/views/$(1)_fast_early.lib $(HANDOFF)/$(1)/
	cp $(FLOW_BUILD)/$(1)/6_eco.v $(HANDOFF)/$(1)/$(1).v
	@$$(call flow_openroad,$(1),flow/scripts/handoff.tcl,handoff_slow,FLOW_CORNERS=slow HANDOFF_DIR=$(CURDIR)/$(HANDOFF)/$(1))
	@$$(call flow_openroad,$(1),flow/scripts/handoff.tcl,handoff_typical,FLOW_CORNERS=typical HANDOFF_DIR=$(CURDIR)/$(HANDOFF)/$(1))
	@$$(call flow_openroad,$(1),flow/scripts/handoff.tcl,handoff_fast,FLOW_CORNERS=fast HANDOFF_DIR=$(CURDIR)/$(HANDOFF)/$(1))
	@$$(call flow_openroad,$(1),flow/scripts/handoff.tcl,handoff_func,FLOW_CORNERS='$(call handoff_sdc_corners,$(1))' HANDOFF_MODE=func HANDOFF_DIR=$(CURDIR)/$(HANDOFF)/$(1))
	@$$(call flow_openroad,$(1),flow/scripts/handoff.tcl,handoff_shift,FLOW_CORNERS='$(call handoff_sdc_corners,$(1))' HANDOFF_MODE=shift HANDOFF_DIR=$(CURDIR)/$(HANDOFF)/$(1))
	cp $(FLOW_BUILD)/$(1)/6_eco.gds $$@

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF)/$(1)/$(1).gds

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_level,$(level))))

.PHONY: handoff
handoff: $(foreach level,$(FLOW_LEVELS),handoff-$(level))
	@cd $(HANDOFF) && ls -l $(foreach level,$(FLOW_LEVELS),$(level)/*)
