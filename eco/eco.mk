# Release 1.1: a hit at equality, as an ECO on the routed cfar_angle of release 1.0.
# rtl/ and the flow stay as release 1.0 has them. The patches in eco/ are applied to a copy
# of the sources in $(ECO_TREE), and the ECO's layout is written under its own level name.
ECO_TREE = $(BUILD)/eco1
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(sort $(wildcard rtl/*.sv rtl/models/*.v tb/*) model/cfar_model.py \
  tests/make_cases.py tests/test_model.py)
ECO_COPIED = rtl tb model tests/make_cases.py tests/test_model.py

# the patched copy, remade when a source or a patch changes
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

# The bench programs of the copy, written by the patched generator from the patched model
# into $(ECO_TREE)/tests/cases, and remade when either changes.
$(ECO_TREE)/cases.stamp: $(ECO_TREE)/tree.done FORCE
	@sha256sum $(ECO_TREE)/tests/make_cases.py $(ECO_TREE)/model/cfar_model.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TREE)/cases.done: $(ECO_TREE)/cases.stamp
	rm -rf $(ECO_TREE)/tests/cases
	$(PYTHON) $(ECO_TREE)/tests/make_cases.py
	touch $@

.PHONY: eco-tree
eco-tree: $(ECO_TREE)/tree.done $(ECO_TREE)/cases.done

# the patched partition, synthesized as release 1.0's was
ECO_ANGLE = cfar_angle_eco1
ECO_ANGLE_BUILD = $(BUILD)/$(ECO_ANGLE)
ECO_ANGLE_RTL = $(addprefix $(ECO_TREE)/,$(cfar_angle_RTL))

$(ECO_ANGLE_BUILD)/synth.stamp: $(ECO_TREE)/tree.done FORCE
	@mkdir -p $(@D)
	@sha256sum tools/synth.tcl constraints/cfar_angle/func.sdc $(ECO_ANGLE_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_ANGLE_BUILD)/synth.v: $(ECO_ANGLE_BUILD)/synth.stamp
	$(call run_synthesis,cfar_angle,$(CELLS_PER_CYCLE),$(ECO_ANGLE_BUILD),$(ECO_ANGLE_RTL))

.PHONY: synth-eco
synth-eco: $(ECO_ANGLE_BUILD)/synth.v
