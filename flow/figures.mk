# enable duty of every macro clock pin in the top-level workload
# The run is the sign-off's power workload: the top-level bench on the sources, in the
# simulator that the sign-off command runs it in.
DUTY_DIR = $(BUILD)/macro_duty
DUTY_MONITOR = tests/macro_duty/macro_duty.sv
DUTY_SOURCES = $(shell $(PYTHON) -c 'import json; d = json.load(open("designs/cfar_top.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
DUTY_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("designs/cfar_top.json"))["clocks"][0]["period_ns"])')
DUTY_PINS = fakeram_256x64=32 fakeregfile_64x64=16 fakeregfile_32x46=2

$(DUTY_DIR)/obj/sim: $(DUTY_SOURCES) $(UNIT_MODELS) $(DUTY_MONITOR)
	@mkdir -p $(DUTY_DIR)
	$(VERILATOR) --binary --timing -j $(UNIT_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module cfar_tb \
	  --timescale 1ns/1ps -Mdir $(DUTY_DIR)/obj -o sim $(DUTY_SOURCES) $(UNIT_MODELS) $(DUTY_MONITOR) \
	  > $(DUTY_DIR)/build.log 2>&1 || { tail -20 $(DUTY_DIR)/build.log; exit 1; }

$(DUTY_DIR)/workload.log: $(DUTY_DIR)/obj/sim
	$(DUTY_DIR)/obj/sim +test=workload +period_ns=$(DUTY_PERIOD) > $@ 2>&1 || { tail -20 $@; exit 1; }

.PHONY: macro-duty
macro-duty: $(DUTY_DIR)/workload.log scripts/macro_duty.py
	$(PYTHON) scripts/macro_duty.py $< $(DUTY_DIR)/duty.tsv --liberty $(PLATFORM_DIR)/lib/NLDM \
	  --period $(DUTY_PERIOD) $(addprefix --expect ,$(DUTY_PINS))

# clock figures of a routed level at SS and FF with its final parasitics
# The rules read what the layout left and never rebuild it. The register skew limit is the
# specification's, in ps, at both corners. CLOCK_LEVEL_<level> names
# another build of a level, such as a release's, and CLOCK_NAME the folder of the figures.
# CLOCK_GATES=report lists the macro pins' gates without requiring them, for a release
# whose macros are not gated.
CLOCK_NAME ?= current
CLOCK_SKEW_LIMIT = 30
CLOCK_GATES ?= required
CLOCK_FIGURES_DIR = $(BUILD)/clock_figures/$(CLOCK_NAME)
CLOCK_LEVEL_cfar_lane ?= $(BUILD)/cfar_lane
CLOCK_LEVEL_cfar_top ?= $(BUILD)/cfar_top
CLOCK_LEVEL_cfar_angle ?= $(BUILD)/cfar_angle
CLOCK_LIBS_cfar_top = $(foreach corner,SS FF,$(CLOCK_LEVEL_cfar_lane)/final_$(corner).lib $(CLOCK_LEVEL_cfar_angle)/final_$(corner).lib)

# level, database, parasitics, output folder, netlist, constraints
define clock_figures_session
$(if $(PNR),,$(error PNR, the place-and-route command, is not set))
@mkdir -p $(4)
@DESIGN=$(1) RESULTS=$(4) THREADS=$(THREADS) SDC=$(or $(6),constraints/$(1)/func.sdc) CLOCK_DB=$(2) SPEF=$(3) \
CLOCK_FIGURES=$(4) CLOCK_LABEL=$(1) CLOCK_GATES=$(CLOCK_GATES) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_NETLIST=$(5) BLOCK_LIBS="$(CLOCK_LIBS_$(1))" \
$(PNR) flow/clock_figures.tcl > $(4)/clock_figures.log 2>&1
endef

.PHONY: clock-figures clock-figures-cfar_lane clock-figures-cfar_angle clock-figures-cfar_top clock-figures-bad \
  clock-figures-angle-bad
clock-figures: clock-figures-cfar_lane clock-figures-cfar_angle clock-figures-cfar_top

clock-figures-cfar_lane clock-figures-cfar_angle clock-figures-cfar_top: clock-figures-%:
	@echo "clock figures of $* from $(CLOCK_LEVEL_$*), gates $(CLOCK_GATES)"
	$(call clock_figures_session,$*,$(CLOCK_LEVEL_$*)/route.odb,$(CLOCK_LEVEL_$*)/final.spef,$(CLOCK_FIGURES_DIR)/$*); \
	status=$$?; grep -h "^clock figures\|^macro clocks\|^Error" $(CLOCK_FIGURES_DIR)/$*/clock_figures.log; exit $$status

# A small lane whose bank 1 is clocked by bank 0's gate and whose bank 2 is clocked
# ahead of the registers. The check must stop on both, not on a crash.
CLOCK_BAD = tests/cases/clock_figures_bad
CLOCK_BAD_LOG = $(BUILD)/clock_figures/bad/clock_figures.log
clock-figures-bad:
	$(call clock_figures_session,cfar_lane,,,$(BUILD)/clock_figures/bad,$(CLOCK_BAD)/lane.v,$(CLOCK_BAD)/lane.sdc); \
	status=$$?; grep -h "^clock figures\|^macro clocks: fault" $(CLOCK_BAD_LOG); \
	[ $$status != 0 ] \
	  && grep -qF "fault: u_banks.g_bank[1].u_bank.u_ram/clk is driven from u_banks.g_bank[0].u_bank.u_clock_gate.u_icg" $(CLOCK_BAD_LOG) \
	  && grep -F "fault: u_banks.g_bank[2].u_bank.u_ram/clk arrives at" $(CLOCK_BAD_LOG) | grep -q "outside the registers'"

# setup slack of every endpoint of a routed partition at SS with the layout's constraints,
# for the spares' slack reserve
SLACK_LIMITS = 30 40 50 60 80 100
.PHONY: endpoint-slack-cfar_lane endpoint-slack-cfar_angle
endpoint-slack-cfar_lane endpoint-slack-cfar_angle: endpoint-slack-%:
	$(if $(PNR),,$(error PNR, the place-and-route command, is not set))
	@mkdir -p $(BUILD)/endpoint_slack
	@DESIGN=$* RESULTS=$(BUILD)/endpoint_slack THREADS=$(THREADS) SDC=constraints/$*/$(LAYOUT_SDC).sdc \
	SLACK_DB=$(BUILD)/$*/route.odb SPEF=$(BUILD)/$*/final.spef SLACK_LIMITS="$(SLACK_LIMITS)" \
	$(PNR) flow/endpoint_slack.tcl > $(BUILD)/endpoint_slack/$*.log 2>&1 || { tail -20 $(BUILD)/endpoint_slack/$*.log; exit 1; }
	@grep -h "^endpoint slack" $(BUILD)/endpoint_slack/$*.log

# A small angle partition, which has no macros, with a register leaf clocked through a
# copy of a tree buffer. The check must name the copy and still say that the level has
# no macro clock pins.
CLOCK_ANGLE_BAD = tests/cases/clock_figures_angle_bad
CLOCK_ANGLE_BAD_LOG = $(BUILD)/clock_figures/angle_bad/clock_figures.log
clock-figures-angle-bad:
	$(call clock_figures_session,cfar_angle,,,$(BUILD)/clock_figures/angle_bad,$(CLOCK_ANGLE_BAD)/angle.v,$(CLOCK_ANGLE_BAD)/angle.sdc); \
	status=$$?; grep -h "^clock figures" $(CLOCK_ANGLE_BAD_LOG); \
	[ $$status != 0 ] \
	  && grep -qF "clock figures cfar_angle: no macro clock pins" $(CLOCK_ANGLE_BAD_LOG) \
	  && grep -qF "clock figures cfar_angle failed: copied tree buffers clkbuf_macro_0" $(CLOCK_ANGLE_BAD_LOG)

# A small angle partition whose registers are clocked one and four buffers below the root,
# and whose spare flop hangs on the port's net. The check must give the register skew at
# SS and the spare flop at both corners.
CLOCK_SPARE_BAD = tests/cases/clock_figures_spare_bad
CLOCK_SPARE_BAD_LOG = $(BUILD)/clock_figures/spare_bad/clock_figures.log
.PHONY: clock-figures-spare-bad
clock-figures-spare-bad:
	$(call clock_figures_session,cfar_angle,,,$(BUILD)/clock_figures/spare_bad,$(CLOCK_SPARE_BAD)/angle.v,$(CLOCK_SPARE_BAD)/angle.sdc); \
	status=$$?; grep -h "^clock figures" $(CLOCK_SPARE_BAD_LOG); \
	[ $$status != 0 ] \
	  && grep -qF "clock figures cfar_angle failed: register skew at SS" $(CLOCK_SPARE_BAD_LOG) \
	  && grep -F "clock figures cfar_angle failed: 1 spare flops lie outside" $(CLOCK_SPARE_BAD_LOG) | grep -qF "at SS: spare_g01_dff_1" \
	  && grep -F "clock figures cfar_angle failed: 1 spare flops lie outside" $(CLOCK_SPARE_BAD_LOG) | grep -qF "at FF: spare_g01_dff_1"
