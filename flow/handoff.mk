# hand-off views for chip integration
HANDOFF_CORNERS = SS TT FF

# parasitics for each corner, from the routed database
$(BUILD)/%/extract.stamp: $(BUILD)/%/route.odb FORCE
	$(call stamp,extract,design extract,$< flow/platform.tcl flow/extract.tcl)

# The corners are extracted in order, so the first one's file is the oldest.
HANDOFF_FIRST_SPEF = $(BUILD)/%/final_$(firstword $(HANDOFF_CORNERS)).spef
$(HANDOFF_FIRST_SPEF): export EXTRACT_CORNERS = $(HANDOFF_CORNERS)
$(HANDOFF_FIRST_SPEF): $(BUILD)/%/extract.stamp
	$(call run_stage,extract,extract)

$(foreach corner,$(wordlist 2,$(words $(HANDOFF_CORNERS)),$(HANDOFF_CORNERS)),$(BUILD)/%/final_$(corner).spef): $(HANDOFF_FIRST_SPEF)
	@test -f $@
