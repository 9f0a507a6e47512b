# spare check of each level
# The rules read what the layout left and never rebuild it. The spares that a level's
# sign-off configuration lists as used (its [frozen] table's except) are not judged.
SPARE_LEVELS = cfar_lane cfar_angle cfar_top
SPARE_PLACED_LEVELS = cfar_lane cfar_angle
SPARE_REACH_FILE = flow/spare_reach.txt

# level, database, log, spare list
define spare_check_session
$(if $(PNR),,$(error PNR, the place-and-route command, is not set))
@mkdir -p $(BUILD)/$(1)
@$(PYTHON) scripts/spare_used.py signoff/$(1).toml > $(BUILD)/$(1)/spares_used.txt
@DESIGN=$(1) SPARE_DB=$(2) SPARE_REACH=$(SPARE_REACH_FILE) SPARE_USED=$(BUILD)/$(1)/spares_used.txt \
SPARE_LIST=$(4) $(PNR) flow/spare_check.tcl > $(3) 2>&1; \
status=$$?; grep -h "^spare check\|^Error" $(3); \
if [ $$status -ne 0 ] || [ "$$(tail -1 $(3))" != "spare check: pass" ]; then echo "spare check of $(1): see $(3)"; exit 1; fi
endef

.PHONY: spare-check spare-check-placed spare-check-bad
spare-check: $(addprefix spare-check-,$(SPARE_LEVELS))
spare-check-placed: $(addprefix spare-check-placed-,$(SPARE_PLACED_LEVELS))

$(addprefix spare-check-,$(SPARE_LEVELS)): spare-check-%:
	@echo "spare check of $* on $(BUILD)/$*/route.odb"
	$(call spare_check_session,$*,$(BUILD)/$*/route.odb,$(BUILD)/$*/spare_check.log,$(BUILD)/$*/spares.tsv)

$(addprefix spare-check-placed-,$(SPARE_PLACED_LEVELS)): spare-check-placed-%:
	@echo "spare check of $* on $(BUILD)/$*/place.odb"
	$(call spare_check_session,$*,$(BUILD)/$*/place.odb,$(BUILD)/$*/spare_check_placed.log,$(BUILD)/$*/spares_placed.tsv)

# Each fault is made in memory on the lane's routed database, and the check must find
# every one for its own rule, after it passed the database as built. SPARE_BAD_LEVEL
# names another partition.
SPARE_BAD_LEVEL ?= cfar_lane
SPARE_BAD_DB ?= $(BUILD)/$(SPARE_BAD_LEVEL)/route.odb
SPARE_BAD_DIR = $(BUILD)/spare_check_bad/$(SPARE_BAD_LEVEL)
spare-check-bad:
	$(if $(PNR),,$(error PNR, the place-and-route command, is not set))
	@mkdir -p $(SPARE_BAD_DIR)
	@DESIGN=$(SPARE_BAD_LEVEL) SPARE_DB=$(SPARE_BAD_DB) SPARE_REACH=$(SPARE_REACH_FILE) \
	$(PNR) tests/cases/spare_check_bad/run.tcl > $(SPARE_BAD_DIR)/run.log 2>&1; \
	status=$$?; grep -h "^spare check bad\|^Error" $(SPARE_BAD_DIR)/run.log; \
	if [ $$status -ne 0 ] || ! tail -1 $(SPARE_BAD_DIR)/run.log | grep -q "^spare check bad: \([0-9]*\) of \1 faults found"; then \
	  echo "spare-check-bad: see $(SPARE_BAD_DIR)/run.log"; exit 1; fi

# each level's spare list for the hand-off, from its routed database
$(BUILD)/%/spares.tsv: $(BUILD)/%/route.odb flow/spare_check.tcl flow/spare_rules.tcl flow/spare_grid.tcl $(SPARE_REACH_FILE) \
  signoff/%.toml scripts/spare_used.py
	$(call spare_check_session,$*,$<,$(BUILD)/$*/spare_check.log,$@)
