include tools/tools.mk
include tools/xcheck.mk
include tools/scan.mk
include tb/unit.mk
include tb/proof.mk
include flow/top.mk
include flow/flat.mk
include flow/top_views.mk
include flow/handoff.mk
include steps.mk
include ci.mk
include signoff.mk
include flow/figures.mk
include flow/spares.mk

PARTITIONS = cfar_lane cfar_angle
THREADS := 4

# Every level is laid out with the 1.2 GHz grade's functional constraints and signed off
# with both grades' sets. The shift set serves both.
LAYOUT_SDC = func_1200
OPENROAD ?= openroad
# a Python with KLayout's module, for the GDS merges
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE
FORCE:

# A stage's stamp holds checksums of all that the stage reads: the previous database,
# scripts, constraints and its part of the settings. The stamp is rewritten only when
# one of them changes, so a stage is redone for content, never for a date.
# stage, settings arrays, files
define stamp
@mkdir -p $(@D)
@{ sha256sum $(3) && tclsh flow/stamp.tcl flow/settings/$*.tcl "$(2)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1) of $* changes"; fi
endef

# script, log
define run_stage
$(if $(PNR),,$(error PNR, the place-and-route command, is not set))
@echo "$(2) of $*"
@start=$$(date +%s); \
DESIGN=$* RESULTS=$(BUILD)/$* THREADS=$(THREADS) \
NETLIST=$(BUILD)/$*/synth.v SDC=constraints/$*/$(LAYOUT_SDC).sdc \
$(PNR) flow/$(1).tcl > $(BUILD)/$*/$(2).log 2>&1 || { tail -30 $(BUILD)/$*/$(2).log; exit 1; }; \
echo "$(2) of $* took $$(( $$(date +%s) - start )) s"
endef

# floorplan: die, macros, taps, power grid, pins, scan flops
$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v FORCE
	$(call stamp,floorplan,design floorplan,$< flow/platform.tcl flow/pins.tcl flow/pdn_partition.tcl \
	  flow/scan_swap.tcl flow/die_partition.tcl flow/floorplan_$(subst cfar_,,$*).tcl)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call run_stage,floorplan_$(subst cfar_,,$*),floorplan)

# placement: global placement, scan chains, repair, legal placement, abstract
$(BUILD)/%/place.stamp: $(BUILD)/%/floorplan.odb FORCE
	$(call stamp,place,design place spares,$< constraints/$*/$(LAYOUT_SDC).sdc flow/platform.tcl flow/timing.tcl flow/checks.tcl \
	  flow/place.tcl flow/spares.tcl flow/spare_grid.tcl flow/spare_reach.txt flow/scan_stitch.tcl)

$(BUILD)/%/place.odb: $(BUILD)/%/place.stamp
	$(call run_stage,place,place)

$(BUILD)/%/place.def $(BUILD)/%/place.lef $(BUILD)/%/place.v: $(BUILD)/%/place.odb
	@test -f $@

# clock tree, with setup and hold repair
# The lane's macro clocks are gated in their wrappers, and the lane has a tree stage of its
# own for them. The angle partition's stage and its stamp stay as they were.
cts_script = $(if $(filter cfar_lane,$*),cts_lane,cts)
cts_sources_cfar_lane = flow/macro_clocks.tcl

$(BUILD)/%/cts.stamp: $(BUILD)/%/place.odb FORCE
	$(call stamp,cts,design cts,$< constraints/$*/$(LAYOUT_SDC).sdc flow/platform.tcl flow/timing.tcl flow/$(cts_script).tcl \
	  $(cts_sources_$*) flow/cts_repair.tcl)

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.stamp
	$(call run_stage,$(cts_script),cts)

# routing and fill
$(BUILD)/%/route.stamp: $(BUILD)/%/cts.odb FORCE
	$(call stamp,route,design cts route,$< constraints/$*/$(LAYOUT_SDC).sdc flow/platform.tcl flow/timing.tcl flow/route.tcl \
	  flow/route_detail.tcl)

$(BUILD)/%/route.odb: $(BUILD)/%/route.stamp
	$(call run_stage,route,route)

$(BUILD)/%/route.def: $(BUILD)/%/route.odb
	@test -f $@

# hand-off: DEF, netlist, abstract, parasitics
$(BUILD)/%/final.stamp: $(BUILD)/%/route.odb FORCE
	$(call stamp,finish,design floorplan route finish,$< constraints/$*/$(LAYOUT_SDC).sdc flow/platform.tcl flow/timing.tcl flow/finish.tcl)

$(BUILD)/%/final.def: $(BUILD)/%/final.stamp
	$(call run_stage,finish,final)

$(BUILD)/%/final.v $(BUILD)/%/final.lef $(BUILD)/%/final.spef: $(BUILD)/%/final.def
	@test -f $@

$(BUILD)/%/gds.stamp: $(BUILD)/%/final.def FORCE
	$(call stamp,gds,design finish,$< flow/merge_gds.py)

$(BUILD)/%/final.gds: $(BUILD)/%/gds.stamp
	$(LAYOUT_PYTHON) flow/merge_gds.py $* $(BUILD)/$*/final.def $@

# Timing views come from an SDC without its driving cells, which would count into every
# arc, and from a session with one corner, so that each view has its own clock-to-output.
$(BUILD)/%/views.sdc: constraints/%/func.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(BUILD)/%/views.stamp: $(BUILD)/%/final.spef $(BUILD)/%/views.sdc FORCE
	$(call stamp,views,design finish,$(BUILD)/$*/final.spef $(BUILD)/$*/views.sdc flow/platform.tcl flow/timing.tcl flow/views.tcl)

# level, corner
define view_rule
$(BUILD)/$(1)/final_$(2).lib: $(BUILD)/$(1)/views.stamp
	@echo "view $(2) of $(1)"
	@DESIGN=$(1) RESULTS=$(BUILD)/$(1) THREADS=$(THREADS) CORNER=$(2) VIEW_SDC=$(BUILD)/$(1)/views.sdc \
	$(PNR) flow/views.tcl > $(BUILD)/$(1)/view_$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/view_$(2).log; exit 1; }
endef
VIEW_CORNERS = SS FF TT
$(foreach partition,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(partition),$(corner)))))

# pictures
$(BUILD)/%/place.png: $(BUILD)/%/place.def flow/picture.tcl
	DESIGN=$* PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_splash flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 || { tail -20 $(BUILD)/$*/picture.log; exit 1; }

$(BUILD)/%/final.png: $(BUILD)/%/final.def flow/picture.tcl
	DESIGN=$* PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_splash flow/picture.tcl > $(BUILD)/$*/picture_final.log 2>&1 || { tail -20 $(BUILD)/$*/picture_final.log; exit 1; }

define partition_targets
.PHONY: floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1)
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/place.png
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/route.odb
final-$(1): $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.png \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/final_$(corner).lib)
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_targets,$(partition))))

.PHONY: floorplan place cts route final
floorplan: $(addprefix floorplan-,$(PARTITIONS))
place: $(addprefix place-,$(PARTITIONS))
cts: $(addprefix cts-,$(PARTITIONS))
route: $(addprefix route-,$(PARTITIONS))
final: $(addprefix final-,$(PARTITIONS))

# The macro clock check must stop on a lane whose macro clocks are broken on purpose, and
# the target passes only when it stops with every fault that was made.
.PHONY: macro-clocks-bad
macro-clocks-bad: $(BUILD)/cfar_lane/cts.odb
	@mkdir -p $(BUILD)/macro_clocks_bad
	@DESIGN=cfar_lane RESULTS=$(BUILD)/macro_clocks_bad THREADS=$(THREADS) SDC=constraints/cfar_lane/$(LAYOUT_SDC).sdc \
	LANE_DB=$(BUILD)/cfar_lane/cts.odb $(PNR) tests/cases/macro_clocks_bad/run.tcl > $(BUILD)/macro_clocks_bad/run.log 2>&1; \
	status=$$?; grep -h "^macro clocks bad" $(BUILD)/macro_clocks_bad/run.log; \
	if [ $$status -ne 0 ] || ! grep -q "^macro clocks bad: 4 of 4 faults found" $(BUILD)/macro_clocks_bad/run.log; then \
	  echo "macro-clocks-bad: see $(BUILD)/macro_clocks_bad/run.log"; exit 1; fi

# The partitions' north pins and every pin of the top keep release 1.1's places, on which
# the port table and the chip's floorplan are built. The lists are written from the final
# DEFs of release 1.1's build (the angle partition's from its ECO's folder there):
# make release-pins RELEASE_PINS_FROM=<that build folder>.
RELEASE_PINS_RELEASE = release 1.1 (commit ef74e24)
.PHONY: release-pins
release-pins:
	$(if $(RELEASE_PINS_FROM),,$(error set RELEASE_PINS_FROM to the build folder of release 1.1))
	$(PYTHON) scripts/release_pins.py $(RELEASE_PINS_FROM)/cfar_lane/final.def flow/settings/cfar_lane_north_pins.tcl \
	  --north --exclude clk --exclude 'scan_in*' --exclude 'scan_out*' --release "$(RELEASE_PINS_RELEASE)"
	$(PYTHON) scripts/release_pins.py $(RELEASE_PINS_FROM)/cfar_angle_eco1/final.def flow/settings/cfar_angle_north_pins.tcl \
	  --north --exclude clk --exclude 'scan_in*' --exclude 'scan_out*' --release "$(RELEASE_PINS_RELEASE)"
	$(PYTHON) scripts/release_pins.py $(RELEASE_PINS_FROM)/cfar_top/final.def flow/top_pins.tsv \
	  --release "$(RELEASE_PINS_RELEASE)"

# The spares' reach, from the slow corner's Liberty of the x1 kinds and the platform's wire
# estimate, for the slack reserve that the specification sets (section Spare cells).
SPARE_RESERVE_PS = 50
SPARE_REACH_KINDS = INVx1 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1
SPARE_REACH_LIBERTY = $(foreach group,SIMPLE INVBUF AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib*))
.PHONY: spare-reach
spare-reach:
	$(PYTHON) scripts/spare_reach.py $(addprefix --liberty ,$(SPARE_REACH_LIBERTY)) --rc $(PLATFORM_DIR)/setRC.tcl \
	  $(foreach kind,$(SPARE_REACH_KINDS),--kind $(kind)_ASAP7_75t_R) --reserve $(SPARE_RESERVE_PS) > flow/spare_reach.txt
	@cat flow/spare_reach.txt

# The partitions' abstracts must equal the released ones that the top and the chip were
# built on: the lane's of release 1.2 and the angle partition's of release 1.1. The list
# is written by make released-abstracts-list RELEASED_LANE_FROM=<release 1.2 build folder>
# RELEASED_ANGLE_FROM=<release 1.1 build folder>.
RELEASED_ABSTRACTS = flow/released_abstracts.sha256
.PHONY: released-abstracts-list abstract-check abstract-check-bad
released-abstracts-list:
	$(if $(and $(RELEASED_LANE_FROM),$(RELEASED_ANGLE_FROM)),,$(error set RELEASED_LANE_FROM and RELEASED_ANGLE_FROM))
	{ echo "# generated by make released-abstracts-list from the builds of release 1.2 (commit d59b99d) and 1.1 (commit ef74e24)"; \
	  echo "$$(sha256sum < $(RELEASED_LANE_FROM)/cfar_lane/final.lef | cut -d' ' -f1)  $(BUILD)/cfar_lane/final.lef"; \
	  echo "$$(sha256sum < $(RELEASED_ANGLE_FROM)/cfar_angle_eco1/final.lef | cut -d' ' -f1)  $(BUILD)/cfar_angle/final.lef"; \
	} > $(RELEASED_ABSTRACTS)

abstract-check:
	@grep -v '^#' $(RELEASED_ABSTRACTS) | sha256sum --strict --check - \
	  || { echo "abstract-check: an abstract differs from the released one"; exit 1; }

# The bad input swaps the two abstracts, so both must fail.
abstract-check-bad:
	@out=$$(grep -v '^#' $(RELEASED_ABSTRACTS) | sed 's|cfar_lane/final.lef|@|; s|cfar_angle/final.lef|cfar_lane/final.lef|; s|@|cfar_angle/final.lef|' \
	  | sha256sum --strict --check - 2>&1); status=$$?; echo "$$out"; \
	[ $$status != 0 ] && [ $$(echo "$$out" | grep -c ': FAILED$$') = 2 ]
