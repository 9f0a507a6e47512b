# flat timing across the levels
# FLAT_STAGE=place runs on the placed netlists without parasitics, for development only.
# The targets read what the layout left in $(BUILD) and never rebuild it.
# A level's views come from its own folder unless FLAT_VIEWS_<level> names another, and a
# run on such views writes into a folder of its own name (FLAT_NAME).
# FLAT_GRADE=1200 times the functional mode with the 1.2 GHz grade's constraints.
FLAT_STAGE ?= final
FLAT_GRADE ?=
FLAT_NAME ?= $(FLAT_STAGE)$(if $(FLAT_GRADE),_$(FLAT_GRADE))
FLAT_BUILD = $(BUILD)/flat/$(FLAT_NAME)
FLAT_LEVELS = $(TOP) $(TOP_PARTITIONS)
flat_views = $(or $(FLAT_VIEWS_$(1)),$(BUILD)/$(1))
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
flat_netlists = $(foreach level,$(FLAT_LEVELS),$(level)=$(call flat_views,$(level))/$(1).v)
FLAT_PARASITICS = $(foreach level,$(FLAT_LEVELS),$(level)=$(call flat_views,$(level))/final.spef)

flat_sdc = constraints/$(TOP)/$(1)$(if $(and $(FLAT_GRADE),$(filter func,$(1))),_$(FLAT_GRADE)).sdc

# stage, mode, corner, netlists, parasitics, results
flat_session = DESIGN=$(TOP) RESULTS=$(6) THREADS=$(THREADS) FLAT_STAGE=$(1) MODE=$(2) CORNER=$(3) \
  SDC=$(call flat_sdc,$(2)) NETLISTS="$(4)" PARASITICS="$(5)" \
  $(PNR) flow/flat_timing.tcl > $(6)/$(2)_$(3).log 2>&1

# Each session keeps its exit status, so that every mode and corner is reported before
# the target fails.
$(FLAT_BUILD)/%.status: FORCE
	$(if $(PNR),,$(error PNR, the place-and-route command, is not set))
	@mkdir -p $(@D)
	@rm -f $(FLAT_BUILD)/ports_$*.tsv $(FLAT_BUILD)/$*.rpt
	@echo "flat timing $* on the $(FLAT_STAGE) netlists"
	@start=$$(date +%s); \
	$(call flat_session,$(FLAT_STAGE),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(call flat_netlists,$(FLAT_STAGE)),$(FLAT_PARASITICS),$(FLAT_BUILD)); \
	echo $$? > $@; echo "flat timing $* took $$(( $$(date +%s) - start )) s"

.PHONY: flat-timing flat-timing-bad
flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(session).status)
	@awk 'FNR > 1 || NR == 1' $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/ports_$(session).tsv) \
	  > $(FLAT_BUILD)/ports.tsv 2>/dev/null || true
	@failed=0; for session in $(FLAT_SESSIONS); do \
	  grep -h "^flat \|for development" $(FLAT_BUILD)/$$session.log; \
	  if [ "$$(cat $(FLAT_BUILD)/$$session.status)" != 0 ]; then \
	    failed=1; echo "flat timing $$session failed:"; grep -h "^Error" $(FLAT_BUILD)/$$session.log; \
	  fi; \
	done; \
	echo "port table: $(FLAT_BUILD)/ports.tsv"; exit $$failed

# Two bad inputs, each of which must stop a session with its own message: the angle
# partition's parasitics given for the lanes, and the lane's netlist given for the angle
# partition, so that the top's u_angle finds no module.
FLAT_BAD = $(BUILD)/flat/bad
FLAT_WRONG_PARASITICS = $(subst $(BUILD)/cfar_lane/final.spef,$(call flat_views,cfar_angle)/final.spef,$(FLAT_PARASITICS))
FLAT_MISSING_MODULE = $(subst $(call flat_views,cfar_angle)/$(FLAT_STAGE).v,$(BUILD)/cfar_lane/$(FLAT_STAGE).v,$(call flat_netlists,$(FLAT_STAGE)))

flat-timing-bad:
	$(if $(PNR),,$(error PNR, the place-and-route command, is not set))
	@mkdir -p $(FLAT_BAD)/parasitics $(FLAT_BAD)/module
	@$(call flat_session,final,func,SS,$(call flat_netlists,final),$(FLAT_WRONG_PARASITICS),$(FLAT_BAD)/parasitics); \
	status=$$?; grep -h "^Error" $(FLAT_BAD)/parasitics/func_SS.log; \
	[ $$status != 0 ] && grep -q "holds the parasitics of cfar_angle, not of cfar_lane" $(FLAT_BAD)/parasitics/func_SS.log
	@$(call flat_session,$(FLAT_STAGE),func,SS,$(FLAT_MISSING_MODULE),$(FLAT_PARASITICS),$(FLAT_BAD)/module); \
	status=$$?; grep -h "^Error" $(FLAT_BAD)/module/func_SS.log; \
	[ $$status != 0 ] && grep -q "no module cfar_angle has been read" $(FLAT_BAD)/module/func_SS.log

# The port table's flat arrival and required times, against this run at SS in the
# functional mode, and the budgets between them. The bad input is the run at FF.
# grade (empty for the released set), run folder
PORT_TABLE = doc/port_table.rst
PORT_TABLE_SECTION = Rebudget
PORT_TABLE_SECTION_1200 = Rebudget at 833 ps
grade_sdc = constraints/cfar_angle/func$(if $(1),_$(1)).sdc
port_table_check = $(PYTHON) scripts/port_table_check.py $(PORT_TABLE) $(2)/ports.tsv \
  --section "$(PORT_TABLE_SECTION$(if $(1),_$(1)))" \
  --period $(shell sed -n 's/^create_clock .*-period \([0-9.]*\).*/\1/p' $(call grade_sdc,$(1))) \
  --uncertainty $(shell sed -n 's/^set_clock_uncertainty -setup \([0-9.]*\).*/\1/p' $(call grade_sdc,$(1)))
port_table_check_bad = out=$$($(call port_table_check,$(1),$(2)) --corner FF); status=$$?; \
  echo "$$out" | grep -v "^ok"; \
  [ $$status != 0 ] && echo "$$out" | tail -1 | grep -q "^port_table_check: [0-9]* figures compared, [0-9]* failed$$"

.PHONY: port-table-check port-table-check-bad
port-table-check:
	@$(call port_table_check,,$(FLAT_BUILD))

port-table-check-bad:
	@$(call port_table_check_bad,,$(FLAT_BUILD))

# writes this run's flat figures into the port table, which the check above then holds to it
.PHONY: port-table-update
port-table-update:
	$(PYTHON) scripts/port_table_update.py $(PORT_TABLE) $(FLAT_BUILD)/ports.tsv

# the 1.2 GHz grade: its flat timing, and its columns of the port table against that run
FLAT_NAME_1200 ?= $(FLAT_STAGE)_1200
FLAT_BUILD_1200 = $(BUILD)/flat/$(FLAT_NAME_1200)

.PHONY: flat-timing-1200 port-table-check-1200 port-table-check-1200-bad port-table-update-1200
flat-timing-1200:
	+@$(MAKE) --no-print-directory FLAT_GRADE=1200 FLAT_NAME=$(FLAT_NAME_1200) flat-timing

port-table-check-1200:
	@$(call port_table_check,1200,$(FLAT_BUILD_1200))

port-table-check-1200-bad:
	@$(call port_table_check_bad,1200,$(FLAT_BUILD_1200))

port-table-update-1200:
	$(PYTHON) scripts/port_table_update.py $(PORT_TABLE) $(FLAT_BUILD_1200)/ports.tsv \
	  --section "$(PORT_TABLE_SECTION_1200)"

# the grade's first budgets, constraints and sign-off configurations, from the port table
.PHONY: grade-budgets grade-rebudget grade-budgets-check grade-budgets-check-bad
grade-budgets:
	$(PYTHON) scripts/grade_budgets.py --write

# once, from the first flat timing at 833 ps that port-table-update-1200 wrote in
grade-rebudget:
	$(PYTHON) scripts/grade_budgets.py --write --rebudget

grade-budgets-check:
	@$(PYTHON) scripts/grade_budgets.py

# Two bad inputs: the lane's grade configuration with the released budget on its first
# functional input, and budgets taken midway at the released period, which leave some
# groups more time inside than the released set.
GRADE_BAD = $(BUILD)/grade_budgets_bad
grade-budgets-check-bad:
	@rm -rf $(GRADE_BAD) && mkdir -p $(GRADE_BAD)
	@cp signoff/cfar_lane_1200.toml signoff/cfar_angle_1200.toml signoff/cfar_top_1200.toml $(GRADE_BAD)
	@sed -i '0,/^input_ns = \[0.025, 0\.[0-9]*\]$$/s//input_ns = [0.025, 0.635]/' $(GRADE_BAD)/cfar_lane_1200.toml
	@out=$$($(PYTHON) scripts/grade_budgets.py --config-dir $(GRADE_BAD)); status=$$?; \
	echo "$$out" | grep "FAIL"; \
	[ $$status != 0 ] && echo "$$out" | grep -q "^FAIL  $(GRADE_BAD)/cfar_lane_1200.toml: differs"
	@out=$$($(PYTHON) scripts/grade_budgets.py --period 937); status=$$?; \
	echo "$$out" | grep "not less time inside"; \
	[ $$status != 0 ] && echo "$$out" | grep -q "FAIL: not less time inside"
