# Views of each routed level for the level above: the partition's set is
# what the slice was built from, the slice's set is what the tile reads.
HANDOFF := build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

.PHONY: handoff handoff-home_subbank handoff-home_slice

handoff: handoff-home_subbank handoff-home_slice

# $(call handoff_level,LEVEL)
# Liberty and LEF from the abstract stage, one corner a session. The kit has
# one set of extraction rules, so every corner's SPEF is the same extraction.
define handoff_level
handoff-$(1): export ABSTRACT_SOURCE := final
handoff-$(1): $(1)-gds
	for corner in $(HANDOFF_CORNERS); do tclsh flow/stage.tcl $(1) abstract_$$$$corner || exit 1; done
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=build/$(1)/logs/handoff_$$$${mode}_$$$$corner.log; \
	  HANDOFF_MODE=$$$$mode HANDOFF_CORNER=$$$$corner HANDOFF_DIR=$(HANDOFF)/$(1) \
	    FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) FLOW_TECH=build/tech/asap7.tcl \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/handoff.tcl > $$$$log 2>&1 \
	    || { tail -n 20 $$$$log; exit 1; }; \
	  ! grep -E '\[ERROR|FLOW-ERROR|STA-[0-9]+\].*(not found|matches nothing)' $$$$log || exit 1; \
	  grep '^handoff:' $$$$log; \
	done; done
	cp build/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp build/$(1)/abstract/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	cp build/$(1)/final.v $(HANDOFF)/$(1)/$(1).v
	for corner in $(HANDOFF_CORNERS); do \
	  cp build/$(1)/abstract/$(1)_$$$$corner.lib $(HANDOFF)/$(1)/$(1)_$$$$corner.lib && \
	  cp build/$(1)/final.spef $(HANDOFF)/$(1)/$(1)_$$$$corner.spef || exit 1; \
	done
	ls -l $(HANDOFF)/$(1)
endef

$(eval $(call handoff_level,home_subbank))
$(eval $(call handoff_level,home_slice))
