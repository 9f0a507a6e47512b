# The whole sign-off: every level rebuilt to GDS, the sign-off command on each level, one
# run at a time with the partitions first, then the project's own checks.
SIGNOFF ?= signoff
SIGNOFF_RUN_CORES ?= 8
# Each whole run writes its figures to runs/signoff.csv.
SIGNOFF_FLAGS ?= --record
SIGNOFF_LEVELS = cfar_lane cfar_angle cfar_top
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1)

.PHONY: signoff signoff-levels signoff-own $(addprefix signoff-,$(SIGNOFF_LEVELS))
signoff: signoff-levels signoff-own

signoff-levels: $(addprefix signoff-,$(SIGNOFF_LEVELS))

signoff-cfar_lane: final-cfar_lane
	$(call signoff_run,cfar_lane)

signoff-cfar_angle: final-cfar_angle | signoff-cfar_lane
	$(call signoff_run,cfar_angle)

signoff-cfar_top: final-top | signoff-cfar_angle
	$(call signoff_run,cfar_top)

signoff-own: flat-timing scan xcheck check-floorplan slvt-share proof-lane-control
