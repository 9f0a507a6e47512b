GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
PYTHON ?= python3

# the router under its neutral name, for the layout's rules
PNR ?= $(LAYPNR) -exit -no_splash

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

BUILD ?= build
CELLS_PER_CYCLE := $(shell sed -n 's/.*CELLS_PER_CYCLE = \([0-9]*\);.*/\1/p' rtl/cfar_sizing.sv)

# cells per cycle, file: a copy of the sizing package at another size
sizing_copy = sed 's/CELLS_PER_CYCLE = [0-9]*;/CELLS_PER_CYCLE = $(1);/' rtl/cfar_sizing.sv > $(2)

# rtl by level
cfar_lane_RTL ?= rtl/cfar_sizing.sv rtl/cfar_lane.sv $(sort $(wildcard rtl/lane_*.sv)) \
  rtl/cube_bank.sv rtl/colsum_ram.sv rtl/clock_gate.sv
cfar_angle_RTL ?= rtl/cfar_sizing.sv rtl/cfar_angle.sv $(sort $(wildcard rtl/angle_*.sv)) \
  rtl/cfar_log2.sv rtl/clock_gate.sv
cfar_top_RTL ?= rtl/cfar_sizing.sv rtl/cfar_top.sv $(sort $(wildcard rtl/top_*.sv)) \
  rtl/record_ram.sv rtl/reset_sync.sv rtl/cfar_log2.sv rtl/clock_gate.sv \
  rtl/cfar_lane.sv rtl/cfar_angle.sv

SYNTH_LEVELS = cfar_lane cfar_angle cfar_top

# level, cells per cycle, output folder, sources
define run_synthesis
mkdir -p $(3)
SYNTH_SDC=constraints/$(1)/$(LAYOUT_SDC).sdc $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
grep -hF "[FLOW-040]" $(3)/synth.log
cat $(3)/synth_counts.txt
endef

# A trial at another size reads a copy of the sizing package with that value.
trial_sources = $(1)/cfar_sizing.sv $(filter-out rtl/cfar_sizing.sv,$(2))

# synthesis and equivalence
# The netlist is remade when a checksum of its sources, script and constraints changes.
# eqcheck refuses paths through a symbolic link, and build/ is one, so it runs in the
# real folder with its inputs one level below.
define level_rules
$(BUILD)/$(1)/synth.stamp: FORCE
	@mkdir -p $$(@D)
	@sha256sum tools/synth.tcl constraints/$(1)/$$(LAYOUT_SDC).sdc $$($(1)_RTL) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	$$(call run_synthesis,$(1),$$(CELLS_PER_CYCLE),$(BUILD)/$(1),$$($(1)_RTL))

$(BUILD)/$(1)/trial/p%/cfar_sizing.sv: rtl/cfar_sizing.sv
	@mkdir -p $$(@D)
	$$(call sizing_copy,$$*,$$@)

$(BUILD)/$(1)/trial/p%/synth.v: tools/synth.tcl constraints/$(1)/$$(LAYOUT_SDC).sdc $$($(1)_RTL) $(BUILD)/$(1)/trial/p%/cfar_sizing.sv
	$$(call run_synthesis,$(1),$$*,$(BUILD)/$(1)/trial/p$$*,$$(call trial_sources,$(BUILD)/$(1)/trial/p$$*,$$($(1)_RTL)))

.PHONY: synth-$(1) synth-trial-$(1) eqcheck-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
synth-trial-$(1): $(BUILD)/$(1)/trial/p2/synth.v $(BUILD)/$(1)/trial/p4/synth.v

eqcheck-$(1): $(BUILD)/$(1)/synth.v tools/eqcheck_job.py
	$(PYTHON) tools/eqcheck_job.py $(1) $(BUILD)/$(1) $$($(1)_RTL)
	cd "$$$$(realpath $(BUILD)/$(1))" && $(EQCHECK) --config eq/job.yaml > eq/run.log 2>&1 || { tail -20 eq/run.log; exit 1; }
	grep -h "Verdict" $(BUILD)/$(1)/eq/run.log
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call level_rules,$(level))))

# A placed netlist has its scan chains stitched. scan_en is held at 0 and the scan
# outputs are taken off both sides, as for the synthesized one.
define place_eqcheck_rule
.PHONY: equivalence-place-$(1)
equivalence-place-$(1): $(BUILD)/$(1)/place.v tools/eqcheck_job.py
	$(PYTHON) tools/eqcheck_job.py $(1) $(BUILD)/$(1) --netlist $(BUILD)/$(1)/place.v $$($(1)_RTL)
	cd "$$$$(realpath $(BUILD)/$(1))" && $(EQCHECK) --config eq_place/job.yaml > eq_place/run.log 2>&1 || { tail -20 eq_place/run.log; exit 1; }
	grep -h "Verdict" $(BUILD)/$(1)/eq_place/run.log
endef
$(foreach level,cfar_lane cfar_angle,$(eval $(call place_eqcheck_rule,$(level))))

.PHONY: synth synth-trial eqcheck
synth: $(addprefix synth-,$(SYNTH_LEVELS))
synth-trial: $(addprefix synth-trial-,$(SYNTH_LEVELS))
eqcheck: $(addprefix eqcheck-,$(SYNTH_LEVELS))
