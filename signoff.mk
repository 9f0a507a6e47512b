# The whole sign-off: the lanes, the angle partition and the top on them, built once with
# the 1.2 GHz grade's constraints, then the sign-off command on each level with the locked
# 937 ps sets and with the grade's, one run at a time with the partitions first, then the
# project's own checks of both grades.
SIGNOFF ?= signoff
SIGNOFF_RUN_CORES ?= 8
# Each whole run writes its figures to runs/signoff.csv.
SIGNOFF_FLAGS ?= --record
# SIGNOFF_BUILD=true judges the layouts that the build folder holds, without a rebuild
SIGNOFF_BUILD ?= $(MAKE)
SIGNOFF_DIR = $(BUILD)/signoff/steps
SIGNOFF_LEVELS = cfar_lane cfar_angle cfar_top cfar_lane_1200 cfar_angle_1200 cfar_top_1200
SIGNOFF_OWN = flat-timing port-table-check flat-timing-1200 port-table-check-1200 scan-chip xcheck check-floorplan \
  slvt-share top-views-check clock-figures macro-duty spare-check spare-check-bad abstract-check abstract-check-bad \
  proof-lane-control endpoint-slack-cfar_lane endpoint-slack-cfar_angle
SIGNOFF_RTL_OWN = bench-p2 bench-p2-bad lost-tlast lost-tlast-check lost-tlast-bad
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1)

# steps, in the order in which free job slots take them
SIGNOFF_STEPS = final-cfar_lane final-cfar_angle final-top $(SIGNOFF_LEVELS) $(SIGNOFF_OWN) $(SIGNOFF_RTL_OWN)

# The steps after the layouts take them as those steps left them, so that no two steps
# running side by side re-stamp the same stage.
SIGNOFF_BUILT_LEVELS = cfar_lane cfar_angle cfar_top
signoff_built = $(foreach level,$(SIGNOFF_BUILT_LEVELS),-o $(BUILD)/$(level)/place.odb -o $(BUILD)/$(level)/route.odb \
  -o $(BUILD)/$(level)/final.def)

# layouts
signoff_command_final-cfar_lane = $(SIGNOFF_BUILD) final-cfar_lane
signoff_command_final-cfar_angle = $(SIGNOFF_BUILD) final-cfar_angle
signoff_command_final-top = $(SIGNOFF_BUILD) $(foreach level,cfar_lane cfar_angle,-o $(BUILD)/$(level)/route.odb \
  -o $(BUILD)/$(level)/final.def) final-top

# sign-off runs
$(foreach level,$(SIGNOFF_LEVELS),$(eval signoff_command_$(level) = $$(call signoff_run,$(level))))

# own checks, each in a make of its own on the built layouts
$(foreach step,$(SIGNOFF_OWN),$(eval signoff_command_$(step) = $$(MAKE) $$(signoff_built) $(step)))

# own checks on the RTL alone, beside the layouts
$(foreach step,$(SIGNOFF_RTL_OWN),$(eval signoff_command_$(step) = $$(MAKE) $(step)))

# A prerequisite before the bar must have passed, one after it only sets the order. The
# sign-off runs go one at a time, and the top's run reads the partitions' runs.
signoff-final-top: signoff-final-cfar_lane signoff-final-cfar_angle
signoff-cfar_lane: signoff-final-cfar_lane
signoff-cfar_angle: signoff-final-cfar_angle | signoff-cfar_lane
signoff-cfar_top: signoff-final-top | signoff-cfar_angle
signoff-cfar_lane_1200: signoff-final-cfar_lane | signoff-cfar_top
signoff-cfar_angle_1200: signoff-final-cfar_angle | signoff-cfar_lane_1200
signoff-cfar_top_1200: signoff-final-top | signoff-cfar_angle_1200
# The own checks read only the layouts, so they run beside the sign-off runs.
$(addprefix signoff-,$(SIGNOFF_OWN)): signoff-final-top

# The own checks remake the stamps of the views that they read, so they run one at a
# time, and the port table is checked against the flat timing of the same run.
signoff-port-table-check: signoff-flat-timing
signoff-port-table-check-1200: signoff-flat-timing-1200
signoff_own_chain = $(if $(word 2,$(1)),$(eval signoff-$(word 2,$(1)): | signoff-$(word 1,$(1)))$(call signoff_own_chain,$(wordlist 2,$(words $(1)),$(1))))
$(call signoff_own_chain,$(SIGNOFF_OWN))
signoff-bench-p2-bad: | signoff-bench-p2
signoff-lost-tlast-bad: | signoff-lost-tlast

# With make -n, each step prints its command instead of running it.
SIGNOFF_TARGETS = $(addprefix signoff-,$(SIGNOFF_STEPS))
signoff_dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))
.PHONY: signoff signoff-steps signoff-own $(SIGNOFF_TARGETS)

$(SIGNOFF_TARGETS): signoff-%:
	$(if $(signoff_dry_run),$(signoff_command_$*),$(call run_step,signoff,$(SIGNOFF_DIR),signoff_command,18))

signoff-steps: $(SIGNOFF_TARGETS)

signoff:
	@rm -rf $(SIGNOFF_DIR)
	@mkdir -p $(SIGNOFF_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k signoff-steps; \
	echo "signoff: all steps took $$(( $$(date +%s) - start )) s"
	@for level in $(SIGNOFF_LEVELS); do \
	  verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_DIR)/$$level.log 2>/dev/null | tail -n 1); \
	  printf 'signoff: %-18s %s\n' $$level "$${verdict:-no verdict}"; \
	done
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  grep -qs '^passed' $(SIGNOFF_DIR)/$$step.result && continue; \
	  failed="$$failed $$step"; \
	  echo "--- $$step failed, the end of $(SIGNOFF_DIR)/$$step.log:"; \
	  tail -n 20 $(SIGNOFF_DIR)/$$step.log 2>/dev/null || echo "no log"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-own: $(SIGNOFF_OWN) $(SIGNOFF_RTL_OWN)
