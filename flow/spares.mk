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

# spare check after an ECO
# The ECO'd level is judged with its start level's settings and grid, against the
# start's spare list, and with the ECO's own list of used and freed cells in place of
# the [frozen] table's except. Its reach is a figure, not a rule.
SPARE_ECO_LEVEL = cfar_angle_eco2
SPARE_ECO_START = cfar_angle
SPARE_ECO_LIST = flow/settings/$(SPARE_ECO_LEVEL)_spares.txt
SPARE_ECO_DIR = $(BUILD)/$(SPARE_ECO_LEVEL)

# spare list
define spare_eco_session
$(if $(PNR),,$(error PNR, the place-and-route command, is not set))
@mkdir -p $(SPARE_ECO_DIR)
@SPARE_DB=$(BUILD)/$(SPARE_ECO_START)/route.odb SPARE_ECO=$(SPARE_ECO_LIST) \
SPARE_FREED_START=$(SPARE_ECO_DIR)/spares_freed_start.tsv $(PNR) flow/spare_freed_start.tcl \
  > $(SPARE_ECO_DIR)/spare_freed_start.log 2>&1 || { tail -5 $(SPARE_ECO_DIR)/spare_freed_start.log; exit 1; }
@DESIGN=$(SPARE_ECO_START) SPARE_DB=$(SPARE_ECO_DIR)/route.odb SPARE_REACH=$(SPARE_REACH_FILE) \
SPARE_ECO=$(SPARE_ECO_LIST) SPARE_START=$(BUILD)/$(SPARE_ECO_START)/spares.tsv \
SPARE_FREED_START=$(SPARE_ECO_DIR)/spares_freed_start.tsv SPARE_LIST=$(1) \
$(PNR) flow/spare_check.tcl > $(SPARE_ECO_DIR)/spare_check.log 2>&1; \
status=$$?; grep -h "^spare check\|^Error" $(SPARE_ECO_DIR)/spare_check.log; \
if [ $$status -ne 0 ] || [ "$$(tail -1 $(SPARE_ECO_DIR)/spare_check.log)" != "spare check: pass" ]; then \
  echo "spare check of $(SPARE_ECO_LEVEL): see $(SPARE_ECO_DIR)/spare_check.log"; exit 1; fi
endef

.PHONY: spare-check-$(SPARE_ECO_LEVEL) spare-check-eco-bad
spare-check-$(SPARE_ECO_LEVEL): $(BUILD)/$(SPARE_ECO_START)/spares.tsv
	@echo "spare check of $(SPARE_ECO_LEVEL) on $(SPARE_ECO_DIR)/route.odb with $(SPARE_ECO_LIST)"
	$(call spare_eco_session,$(SPARE_ECO_DIR)/spares.tsv)

$(SPARE_ECO_DIR)/spares.tsv: $(SPARE_ECO_DIR)/route.odb $(BUILD)/$(SPARE_ECO_START)/spares.tsv $(SPARE_ECO_LIST) \
  flow/spare_check.tcl flow/spare_freed_start.tcl flow/spare_rules.tcl flow/spare_grid.tcl $(SPARE_REACH_FILE)
	$(call spare_eco_session,$@)

# Each case is a database made from the start's by the ECO's connections and one
# fault, and a spare list. The check must pass the good cases and fail each bad one for
# its own rules alone.
SPARE_ECO_BAD_DIR = $(BUILD)/spare_check_eco_bad
spare-check-eco-bad: $(BUILD)/$(SPARE_ECO_START)/spares.tsv
	$(if $(PNR),,$(error PNR, the place-and-route command, is not set))
	@mkdir -p $(SPARE_ECO_BAD_DIR)
	@$(PYTHON) tests/cases/spare_check_eco_bad/run.py --pnr "$(PNR)" --design $(SPARE_ECO_START) \
	  --start-db $(BUILD)/$(SPARE_ECO_START)/route.odb --start-list $(BUILD)/$(SPARE_ECO_START)/spares.tsv \
	  --list $(SPARE_ECO_LIST) --reach $(SPARE_REACH_FILE) --out $(SPARE_ECO_BAD_DIR) > $(SPARE_ECO_BAD_DIR)/run.log 2>&1; \
	status=$$?; cat $(SPARE_ECO_BAD_DIR)/run.log; \
	if [ $$status -ne 0 ]; then echo "spare-check-eco-bad: see $(SPARE_ECO_BAD_DIR)"; exit 1; fi
