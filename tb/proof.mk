# A changed copy of lane_control, proved to give the lane's own outputs in every cycle
SBY ?= sby
LANE_PROOF_DIR = $(BUILD)/proof/lane_control
LANE_PROOF_PATCH ?= tests/cases/lane_control_proof/held_centre_every_cycle.patch
LANE_PROOF_BAD_PATCH ?= tests/cases/lane_control_proof/held_centre_never.patch
LANE_PROOF_RTL = $(filter-out rtl/cfar_sizing.sv,$(cfar_lane_RTL)) \
  rtl/models/fakeram_256x64.v rtl/models/fakeregfile_64x64.v rtl/models/ICGx1_ASAP7_75t_R.v

# folder, patch, cells per cycle
define lane_proof_files
$(if $(cfar_lane_RTL),,$(error cfar_lane_RTL is not set, include tools/tools.mk first))
@rm -rf $(1)
@mkdir -p $(1)
@$(call sizing_copy,$(3),$(1)/cfar_sizing.sv)
@cp rtl/lane_control.sv $(1)/lane_control_changed.sv
@patch --quiet --no-backup-if-mismatch $(1)/lane_control_changed.sv < $(2)
@sed -i 's/^module lane_control #/module lane_control_changed #/' $(1)/lane_control_changed.sv
@grep -q '^module lane_control_changed #' $(1)/lane_control_changed.sv
@printf '%s\n' $(abspath $(1)/cfar_sizing.sv $(LANE_PROOF_RTL) $(1)/lane_control_changed.sv tb/lane_control_proof.sv) > $(1)/files.f
@cp tb/lane_control_proof.sby $(1)/
endef

# folder
lane_proof_run = (cd $(1) && $(SBY) -f lane_control_proof.sby > run.log 2>&1)

.PHONY: proof-lane-control proof-lane-control-p2 proof-lane-control-p4 proof-lane-control-bad
proof-lane-control: proof-lane-control-p2 proof-lane-control-p4

proof-lane-control-p2 proof-lane-control-p4: proof-lane-control-p%: tb/lane_control_proof.sv tb/lane_control_proof.sby \
  $(LANE_PROOF_PATCH) $(LANE_PROOF_RTL)
	$(call lane_proof_files,$(LANE_PROOF_DIR)/p$*,$(LANE_PROOF_PATCH),$*)
	@$(call lane_proof_run,$(LANE_PROOF_DIR)/p$*); status=$$?; \
	grep -h -E "summary: engine|DONE" $(LANE_PROOF_DIR)/p$*/run.log; \
	if [ $$status -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" $(LANE_PROOF_DIR)/p$*/run.log; then \
	  echo "proof-lane-control-p$* failed (exit $$status), see $(LANE_PROOF_DIR)/p$*/run.log"; exit 1; fi

# the bad copy must fail on a counterexample, not on a build error or a time-out
proof-lane-control-bad: tb/lane_control_proof.sv tb/lane_control_proof.sby $(LANE_PROOF_BAD_PATCH) $(LANE_PROOF_RTL)
	$(call lane_proof_files,$(LANE_PROOF_DIR)/bad,$(LANE_PROOF_BAD_PATCH),$(CELLS_PER_CYCLE))
	@$(call lane_proof_run,$(LANE_PROOF_DIR)/bad); status=$$?; \
	grep -h -E "summary: engine|failed assertion|DONE" $(LANE_PROOF_DIR)/bad/run.log | head -8; \
	if [ $$status -eq 0 ]; then echo "proof-lane-control-bad: the bad copy was proved"; exit 1; fi; \
	if ! grep -q "DONE (FAIL, rc=2)" $(LANE_PROOF_DIR)/bad/run.log; then \
	  echo "proof-lane-control-bad: failed for another reason, see $(LANE_PROOF_DIR)/bad/run.log"; exit 1; fi; \
	echo "proof-lane-control-bad: the bad copy failed (exit $$status)"
