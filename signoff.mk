# The whole sign-off of release 1.4: release 1.3's lanes, angle partition and top built
# from the sources, the ECO on the routed angle partition and the top on it, the sign-off
# command on the lane, the ECO'd partition and the top, one run at a time with the
# partitions first, then the project's own checks.
SIGNOFF ?= signoff
SIGNOFF_RUN_CORES ?= 8
# Each whole run writes its figures to runs/signoff.csv.
SIGNOFF_FLAGS ?= --record
# SIGNOFF_BUILD=true judges the layouts that the build folder holds, without a rebuild
SIGNOFF_BUILD ?= $(MAKE)
SIGNOFF_DIR = $(BUILD)/signoff/steps
SIGNOFF_LEVELS = cfar_lane cfar_angle_eco2 cfar_top_eco2
# Release 1.4's own checks, in the order in which make signoff runs them. Those on the
# ECO'd views run release 1.3's rules in a make of their own, which takes the 1.3
# layouts as they stand too.
SIGNOFF_OWN_14 = flat-timing-eco2 port-table-check-eco2 scan-chip-eco2 xcheck-eco2 check-floorplan-eco2 \
  slvt-share-eco2 top-views-check-eco2 clock-figures-eco2 macro-duty-eco2 spare-check spare-check-bad \
  abstract-check abstract-check-bad proof-lane-control
# and the spare check of the ECO'd partition, its bad cases and the bad case of release
# 1.3's checksums
SIGNOFF_OWN = $(SIGNOFF_OWN_14) spare-check-cfar_angle_eco2 spare-check-eco-bad base-check-bad
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1)

# steps, in the order in which free job slots take them
SIGNOFF_STEPS = final-cfar_lane final-cfar_angle final-top final-eco2 final-top-eco2 $(SIGNOFF_LEVELS) $(SIGNOFF_OWN)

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
# the patched copy, its synthesis and the ECO, after release 1.3's checksums
signoff_command_final-eco2 = $(SIGNOFF_BUILD) $(signoff_built) eco2-tree synth-eco2 eco2-final

# sign-off runs
$(foreach level,$(SIGNOFF_LEVELS),$(eval signoff_command_$(level) = $$(call signoff_run,$(level))))

# own checks, each in a make of its own on the built layouts
$(foreach step,$(SIGNOFF_OWN),$(eval signoff_command_$(step) = $$(MAKE) $$(signoff_built) $(step)))

signoff_command_final-top-eco2 = $(SIGNOFF_BUILD) $(signoff_built) final-top-eco2
$(foreach step,$(filter %-eco2,$(SIGNOFF_OWN_14)),\
  $(eval signoff_command_$(step) = $$(MAKE) $$(signoff_built) ECO2_CHECK_FLAGS="$$(signoff_built)" $(step)))

# A prerequisite before the bar must have passed, one after it only sets the order. The
# sign-off runs go one at a time, and the top's run reads the partitions' runs.
signoff-final-top: signoff-final-cfar_lane signoff-final-cfar_angle
signoff-final-eco2: signoff-final-cfar_angle signoff-final-top
signoff-final-top-eco2: signoff-final-top signoff-final-eco2
signoff-cfar_lane: signoff-final-cfar_lane
signoff-cfar_angle_eco2: signoff-final-eco2 | signoff-cfar_lane
signoff-cfar_top_eco2: signoff-final-top-eco2 | signoff-cfar_angle_eco2
$(addprefix signoff-,$(SIGNOFF_OWN)): signoff-final-top-eco2 | signoff-cfar_top_eco2

# The own checks remake the stamps of the views that they read, so they run one at a
# time, and the port table is checked against the flat timing of the same run.
signoff-port-table-check: signoff-flat-timing
signoff-port-table-check-eco2: signoff-flat-timing-eco2
signoff_own_chain = $(if $(word 2,$(1)),$(eval signoff-$(word 2,$(1)): | signoff-$(word 1,$(1)))$(call signoff_own_chain,$(wordlist 2,$(words $(1)),$(1))))
$(call signoff_own_chain,$(SIGNOFF_OWN))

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

signoff-own: $(SIGNOFF_OWN)
