# Release 1.4 adds the overflow bit of the summary record as a metal-only ECO on release
# 1.3's routed cfar_angle. rtl/, tb/, model/ and tests/ stay as release 1.3 has them. The
# patches in eco/ are applied to a copy of them in $(ECO_TREE), and everything that the
# change builds is written under its own names.
# The model, bench and test patches are written by git diff --no-index --no-prefix a/FILE
# b/FILE in a folder that holds release 1.3's file under a/ and its edited copy under b/, so
# that they apply with -p1. The RTL patch is the one that the gate change was made to.
ECO_TREE = $(BUILD)/eco2
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(sort $(wildcard rtl/*.sv rtl/models/*.v tb/*) model/cfar_model.py \
  tests/make_cases.py tests/test_model.py)
ECO_COPIED = rtl tb model tests/make_cases.py tests/test_model.py

# patched copy
# The copy is made again when a checksum of a source, a patch or this file changes.
$(ECO_TREE)/tree.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "patched sources change"; fi

$(ECO_TREE)/tree.done: $(ECO_TREE)/tree.stamp
	cd $(ECO_TREE) && rm -rf $(ECO_COPIED)
	mkdir -p $(ECO_TREE)/rtl/models
	cp $(ECO_SOURCES) --parents $(ECO_TREE)/
	for file in $(ECO_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(ECO_TREE) < $$file || exit 1; done
	touch $@

# bench programs
# The patched generator writes them from the patched model into $(ECO_TREE)/tests/cases.
$(ECO_TREE)/cases.stamp: $(ECO_TREE)/tree.done FORCE
	@sha256sum $(ECO_TREE)/tests/make_cases.py $(ECO_TREE)/model/cfar_model.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TREE)/cases.done: $(ECO_TREE)/cases.stamp
	rm -rf $(ECO_TREE)/tests/cases
	$(PYTHON) $(ECO_TREE)/tests/make_cases.py
	touch $@

.PHONY: eco2-tree
eco2-tree: $(ECO_TREE)/tree.done $(ECO_TREE)/cases.done

# patched partition, synthesized as release 1.3's
ECO_ANGLE = cfar_angle_eco2
ECO_ANGLE_BUILD = $(BUILD)/$(ECO_ANGLE)
ECO_ANGLE_RTL = $(addprefix $(ECO_TREE)/,$(cfar_angle_RTL))

$(ECO_ANGLE_BUILD)/synth.stamp: $(ECO_TREE)/tree.done FORCE
	@mkdir -p $(@D)
	@sha256sum tools/synth.tcl constraints/cfar_angle/func.sdc $(ECO_ANGLE_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_ANGLE_BUILD)/synth.v: $(ECO_ANGLE_BUILD)/synth.stamp
	$(call run_synthesis,cfar_angle,$(CELLS_PER_CYCLE),$(ECO_ANGLE_BUILD),$(ECO_ANGLE_RTL))

.PHONY: synth-eco2
synth-eco2: $(ECO_ANGLE_BUILD)/synth.v

# patched model tests
.PHONY: model-eco2
model-eco2: $(ECO_TREE)/tree.done
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_TREE)/tests/test_model.py

# The patched partition bench runs as the ECO's configuration lists it, at both sizes. No
# patch touches the sizing package, so the other size takes the copy that tb/unit.mk makes.
ECO_UNIT_DIR = $(UNIT_DIR)/eco2
ECO_UNIT_MODELS = $(addprefix $(ECO_TREE)/,$(UNIT_MODELS))
ECO_ANGLE_UNIT_RUNS = $(call extra_bench_runs,$(ECO_ANGLE))
ECO_BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(chr(34) + p + chr(34) for p in json.load(open("designs/cfar_top_eco2.json"))["bench"]["plusargs"]))')

.PHONY: unit-angle-eco2 bench-p2-eco2
unit-angle-eco2: $(ECO_TREE)/tree.done $(UNIT_DIR)/other/cfar_sizing.sv
	$(call unit_bench,cfar_angle_tb,$(ECO_UNIT_DIR)/angle_p$(CELLS_PER_CYCLE),$(ECO_ANGLE_RTL) $(ECO_UNIT_MODELS) $(ECO_TREE)/tb/cfar_angle_tb.sv,--timescale 1ns/1ps,$(ECO_ANGLE_UNIT_RUNS))
	$(call unit_bench,cfar_angle_tb,$(ECO_UNIT_DIR)/angle_p$(OTHER_CELLS_PER_CYCLE),$(UNIT_DIR)/other/cfar_sizing.sv $(filter-out $(ECO_TREE)/rtl/cfar_sizing.sv,$(ECO_ANGLE_RTL)) $(ECO_UNIT_MODELS) $(ECO_TREE)/tb/cfar_angle_tb.sv,--timescale 1ns/1ps,$(ECO_ANGLE_UNIT_RUNS))

# patched top-level bench with every level at two cells per cycle
bench-p2-eco2: $(ECO_TREE)/tree.done $(ECO_TREE)/cases.done $(UNIT_DIR)/bench_p2/cfar_sizing.sv
	$(call unit_bench,cfar_tb,$(ECO_UNIT_DIR)/bench_p2,$(UNIT_DIR)/bench_p2/cfar_sizing.sv $(addprefix $(ECO_TREE)/,$(filter-out rtl/cfar_sizing.sv,$(sort $(cfar_top_RTL) $(cfar_lane_RTL) $(cfar_angle_RTL)))) $(ECO_UNIT_MODELS) $(ECO_TREE)/tb/cfar_tb.sv,--timescale 1ns/1ps,$(ECO_BENCH_RUNS))

# four-state reset check on the patched copy
.PHONY: xcheck-eco2
xcheck-eco2: $(ECO_TREE)/tree.done
	+@$(MAKE) --no-print-directory XCHECK_DIR=$(BUILD)/xcheck/eco2 XCHECK_TREE=$(ECO_TREE)/ xcheck

# macro enable duty in the patched top-level bench's workload
.PHONY: macro-duty-eco2
macro-duty-eco2: $(ECO_TREE)/tree.done $(ECO_TREE)/cases.done
	+@$(MAKE) --no-print-directory DUTY_DESIGN=designs/cfar_top_eco2.json DUTY_DIR=$(BUILD)/macro_duty/eco2 macro-duty
