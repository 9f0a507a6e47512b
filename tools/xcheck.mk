POPPY ?= poppy
BUILD ?= build
XCHECK_THREADS ?= 4
XCHECK_RESET_CYCLES ?= 4

XCHECK_DIR = $(BUILD)/xcheck
XCHECK_RTL = $(filter-out rtl/cfar_sizing.sv,$(sort $(cfar_top_RTL) $(cfar_lane_RTL) $(cfar_angle_RTL))) \
  $(wildcard rtl/models/*.v)

# A patch replaces the file that it names by a patched copy in the run's
# folder, so that a broken design runs through the same bench.
XCHECK_PATCH ?=
XCHECK_BAD_PATCH ?= tests/cases/xcheck/lane_pass_counter_no_reset.patch
xcheck_patched = $(shell sed -n 's|^+++ [ab]/\([^[:space:]]*\).*|\1|p' $(1) | head -1)

# folder, patch, cells per cycle
define xcheck_files
$(if $(cfar_top_RTL),,$(error cfar_top_RTL is not set, include tools/tools.mk first))
@mkdir -p $(1)
@$(call sizing_copy,$(3),$(1)/cfar_sizing.sv)
$(if $(2),$(if $(call xcheck_patched,$(2)),,$(error $(2) names no file)))
$(if $(2),cp $(call xcheck_patched,$(2)) $(1)/ && patch --quiet --no-backup-if-mismatch $(1)/$(notdir $(call xcheck_patched,$(2))) < $(2))
@printf '%s\n' $(1)/cfar_sizing.sv $(if $(2),$(filter-out $(call xcheck_patched,$(2)),$(XCHECK_RTL)) $(1)/$(notdir $(call xcheck_patched,$(2))),$(XCHECK_RTL)) \
  tb/xcheck_tb.sv > $(1)/files.f
endef

# folder
xcheck_sim = $(POPPY) sim -f $(1)/files.f --top xcheck_tb \
  -G RESET_CYCLES=$(XCHECK_RESET_CYCLES) --seed 1 \
  --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) > $(1)/run.log 2>&1

.PHONY: xcheck xcheck-p2 xcheck-p4 xcheck-bad
xcheck: xcheck-p2 xcheck-p4

xcheck_folder = $(XCHECK_DIR)/$(if $(XCHECK_PATCH),bad,p$(1))

xcheck-p2 xcheck-p4: xcheck-p%: tb/xcheck_tb.sv $(XCHECK_RTL) $(XCHECK_PATCH)
	$(call xcheck_files,$(call xcheck_folder,$*),$(XCHECK_PATCH),$*)
	@$(call xcheck_sim,$(call xcheck_folder,$*)); status=$$?; \
	grep -h -E "XCHECK|ERROR|error" $(call xcheck_folder,$*)/run.log | head -25; \
	if [ $$status -ne 0 ] || ! grep -q "^XCHECK PASS" $(call xcheck_folder,$*)/run.log; then \
	  echo "xcheck-p$* failed (exit $$status), see $(call xcheck_folder,$*)/run.log"; exit 1; fi

# the broken copy must fail on an unknown output, not on a build error
xcheck-bad: tb/xcheck_tb.sv $(XCHECK_RTL) $(XCHECK_BAD_PATCH)
	$(call xcheck_files,$(XCHECK_DIR)/bad,$(XCHECK_BAD_PATCH),$(CELLS_PER_CYCLE))
	@$(call xcheck_sim,$(XCHECK_DIR)/bad); status=$$?; \
	grep -h "XCHECK" $(XCHECK_DIR)/bad/run.log | head -8; \
	if [ $$status -eq 0 ]; then echo "xcheck-bad: the broken copy passed"; exit 1; fi; \
	if ! grep -q "^XCHECK FAIL edge" $(XCHECK_DIR)/bad/run.log; then \
	  echo "xcheck-bad: failed for another reason, see $(XCHECK_DIR)/bad/run.log"; exit 1; fi; \
	echo "xcheck-bad: the broken copy failed (exit $$status)"
