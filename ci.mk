SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
CI_JOBS ?= 3
CI_DIR = $(BUILD)/ci

# Steps that follow a placement take its database as it is, so that no two steps
# running side by side re-stamp the same stage. The top stands on the partitions'
# placed abstracts, which have no timing views.
ci_placed = $(foreach level,$(1),-o $(BUILD)/$(level)/place.odb)
CI_TOP = TOP_ABSTRACT_STAGE=place

# steps, in the order in which free job slots take them
CI_STEPS = place-cfar_lane signoff-cfar_top signoff-cfar_angle place-cfar_angle synth-cfar_top place-top \
  route-cfar_lane route-cfar_angle early-cfar_top check-floorplan slvt-share equivalence-place-cfar_lane early-cfar_lane early-cfar_angle \
  signoff-cfar_lane xcheck xcheck-bad model flow-checks-bad \
  check-floorplan-bad slvt-share-bad clock-figures-bad clock-figures-angle-bad clock-figures-spare-bad macro-duty macro-clocks-bad \
  spare-check-placed spare-check-bad early-cfar_lane_1200 early-cfar_angle_1200 early-cfar_top_1200 unit-record \
  grade-budgets-check grade-budgets-check-bad bench-p2 bench-p2-bad lost-tlast lost-tlast-check lost-tlast-bad

# function
ci_command_model = $(PYTHON) -m pytest -q tests/test_model.py tests/test_framing_beats.py
ci_command_signoff-cfar_top = $(SIGNOFF) run signoff/cfar_top.toml --only lock,design,bench,coverage,mutants \
  -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-cfar_top
ci_command_signoff-cfar_lane = $(SIGNOFF) run signoff/cfar_lane.toml --only lock,design,bench,coverage \
  -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-cfar_lane
ci_command_signoff-cfar_angle = $(SIGNOFF) run signoff/cfar_angle.toml --only lock,design,bench,coverage,mutants \
  -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-cfar_angle
ci_command_xcheck = $(MAKE) xcheck

ci_command_xcheck-bad = $(MAKE) xcheck-bad
ci_command_unit-record = $(MAKE) unit-record
ci_command_bench-p2 = $(MAKE) bench-p2
ci_command_bench-p2-bad = $(MAKE) bench-p2-bad
ci_command_lost-tlast = $(MAKE) lost-tlast
ci_command_lost-tlast-check = $(MAKE) lost-tlast-check
ci_command_lost-tlast-bad = $(MAKE) lost-tlast-bad

# the grade's budgets and configurations against their generator
ci_command_grade-budgets-check = $(MAKE) grade-budgets-check
ci_command_grade-budgets-check-bad = $(MAKE) grade-budgets-check-bad

# flow through placement, and the placed lane against its RTL
ci_command_place-cfar_lane = $(MAKE) place-cfar_lane
ci_command_place-cfar_angle = $(MAKE) place-cfar_angle
ci_command_synth-cfar_top = $(MAKE) synth-cfar_top
ci_command_place-top = $(MAKE) $(CI_TOP) $(call ci_placed,cfar_lane cfar_angle) place-top
ci_command_equivalence-place-cfar_lane = $(MAKE) $(call ci_placed,cfar_lane) equivalence-place-cfar_lane

# The partitions' utilization counts their clock trees and hold buffers, so the floorplan
# check reads them routed.
ci_routed = $(foreach level,$(1),-o $(BUILD)/$(level)/route.odb)
ci_command_route-cfar_lane = $(MAKE) $(call ci_placed,cfar_lane) route-cfar_lane
ci_command_route-cfar_angle = $(MAKE) $(call ci_placed,cfar_angle) route-cfar_angle
ci_command_flow-checks-bad = $(MAKE) flow-checks-bad

# constraints and taps of every placed level
ci_early = $(SIGNOFF) run signoff/$(1).toml --early $(BUILD)/$(subst _1200,,$(1))/place.def \
  -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-$(1).early
ci_command_early-cfar_lane = $(call ci_early,cfar_lane)
ci_command_early-cfar_angle = $(call ci_early,cfar_angle)
ci_command_early-cfar_top = $(call ci_early,cfar_top)
ci_command_early-cfar_lane_1200 = $(call ci_early,cfar_lane_1200)
ci_command_early-cfar_angle_1200 = $(call ci_early,cfar_angle_1200)
ci_command_early-cfar_top_1200 = $(call ci_early,cfar_top_1200)

# floorplan and scan targets, SLVT share
ci_command_check-floorplan = $(MAKE) $(CI_TOP) $(call ci_placed,cfar_lane cfar_angle cfar_top) \
  $(call ci_routed,cfar_lane cfar_angle) check-floorplan
ci_command_slvt-share = $(MAKE) $(CI_TOP) $(call ci_placed,cfar_lane cfar_angle cfar_top) slvt-share
ci_command_check-floorplan-bad = $(MAKE) check-floorplan-bad
ci_command_clock-figures-bad = $(MAKE) clock-figures-bad
ci_command_clock-figures-angle-bad = $(MAKE) clock-figures-angle-bad
ci_command_clock-figures-spare-bad = $(MAKE) clock-figures-spare-bad
ci_command_macro-clocks-bad = $(MAKE) $(call ci_placed,cfar_lane) -o $(BUILD)/cfar_lane/cts.odb macro-clocks-bad
ci_command_macro-duty = $(MAKE) macro-duty
ci_command_slvt-share-bad = $(MAKE) slvt-share-bad
ci_command_spare-check-placed = $(MAKE) $(call ci_placed,cfar_lane cfar_angle) spare-check-placed
ci_command_spare-check-bad = $(MAKE) $(call ci_routed,cfar_lane) spare-check-bad

# order
ci-place-top: ci-place-cfar_lane ci-place-cfar_angle ci-synth-cfar_top
ci-equivalence-place-cfar_lane ci-early-cfar_lane: ci-place-cfar_lane
ci-early-cfar_angle: ci-place-cfar_angle
ci-early-cfar_lane_1200: ci-place-cfar_lane
ci-early-cfar_angle_1200: ci-place-cfar_angle
ci-early-cfar_top_1200: ci-place-top
ci-route-cfar_lane: ci-place-cfar_lane
ci-bench-p2-bad: ci-bench-p2
ci-lost-tlast-bad: ci-lost-tlast
ci-macro-clocks-bad: ci-route-cfar_lane
ci-spare-check-placed: ci-place-cfar_lane ci-place-cfar_angle
ci-spare-check-bad: ci-route-cfar_lane
ci-route-cfar_angle: ci-place-cfar_angle
ci-early-cfar_top ci-check-floorplan ci-slvt-share: ci-place-top
ci-check-floorplan: ci-route-cfar_lane ci-route-cfar_angle

CI_TARGETS = $(addprefix ci-,$(CI_STEPS))
.PHONY: ci ci-steps $(CI_TARGETS)

$(CI_TARGETS): ci-%:
	$(call run_step,ci,$(CI_DIR),ci_command,28)

ci-steps: $(CI_TARGETS)

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(CI_JOBS) ci-steps; \
	echo "ci: all steps took $$(( $$(date +%s) - start )) s"
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -qs '^passed' $(CI_DIR)/$$step.result; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "--- $$step failed, the end of $(CI_DIR)/$$step.log:"; \
	    tail -n 20 $(CI_DIR)/$$step.log 2>/dev/null || echo "no log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# own flow checks on a small bad design
.PHONY: flow-checks-bad
flow-checks-bad:
	$(if $(PNR),,$(error PNR, the place-and-route command, is not set))
	@mkdir -p $(BUILD)/flow_checks
	@RESULTS=$(BUILD)/flow_checks $(PNR) tests/cases/flow_checks/run.tcl > $(BUILD)/flow_checks/run.log 2>&1; \
	status=$$?; grep -h -E "^[a-z]+: |^flow checks" $(BUILD)/flow_checks/run.log; \
	if [ $$status -ne 0 ] || ! grep -q "^flow checks: 5 of 5 failed" $(BUILD)/flow_checks/run.log; then \
	  echo "flow-checks-bad: see $(BUILD)/flow_checks/run.log"; exit 1; fi
