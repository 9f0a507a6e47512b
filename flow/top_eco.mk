# release 1.1: the top of release 1.0 on the ECO'd angle partition
# The top's place, clock-tree, route and final stamps hold the checksums of the angle
# partition's Liberty, so these rules read the ECO'd views from their own folder and
# write only into $(TOP_ECO_BUILD). Nothing of the top's own stages is redone.
TOP_ECO = cfar_top_eco1
TOP_ECO_BUILD = $(BUILD)/$(TOP_ECO)

# The ECO'd partition's finished views. ECO_ANGLE_VIEWS=$(BUILD)/cfar_angle puts release
# 1.0's in their place, to try the rules before the ECO has finished.
ECO_ANGLE_VIEWS ?= $(ECO_ANGLE_BUILD)
eco_views = $(if $(filter cfar_angle,$(1)),$(ECO_ANGLE_VIEWS),$(BUILD)/$(1))
eco_block_libs = $(foreach partition,$(TOP_PARTITIONS),$(call eco_views,$(partition))/final_$(1).lib)

# The ECO's own rules build its views. They are read here through a stamp of their
# checksums, never as prerequisites, because release 1.0's pattern rules would otherwise
# try to build the ECO's folder as a level of its own.
ECO_ANGLE_FILES = $(addprefix $(ECO_ANGLE_VIEWS)/,final.lef final.gds final.def final.v final.spef \
  $(foreach corner,$(HANDOFF_CORNERS),final_$(corner).lib final_$(corner).spef))

# The top was built on release 1.0's abstract of the angle partition, and the ECO must
# leave it as it is.
$(TOP_ECO_BUILD)/angle.stamp: $(TOP_BUILD)/abstracts/cfar_angle.lef FORCE
	@missing="$(strip $(foreach file,$(ECO_ANGLE_FILES),$(if $(wildcard $(file)),,$(file))))"; \
	if [ -n "$$missing" ]; then echo "the ECO'd angle partition lacks:$$missing"; exit 1; fi
	@cmp -s $(ECO_ANGLE_VIEWS)/final.lef $< || { \
	  echo "$(ECO_ANGLE_VIEWS)/final.lef differs from $<, the abstract that $(TOP) was built on"; exit 1; }
	$(call content_stamp,$@,$(ECO_ANGLE_FILES),flow/settings/$(TOP).tcl,design)

# layout of the top, unchanged
TOP_ECO_COPIES = final.def final.v final.spef $(foreach corner,$(HANDOFF_CORNERS),final_$(corner).spef)
$(addprefix $(TOP_ECO_BUILD)/,$(TOP_ECO_COPIES)): $(TOP_ECO_BUILD)/%: $(TOP_BUILD)/%
	@mkdir -p $(@D)
	cp $< $@

# The sign-off command's frozen check refuses a start that is the same file as the final
# layout, and reads no database of the router's newer schema. The start is therefore
# release 1.0's final DEF as a database of the plain OpenROAD that the command runs.
TOP_ECO_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_LEFS) $(TOP_BLOCK_LEFS)
$(TOP_ECO_BUILD)/start.odb: $(TOP_BUILD)/final.def $(TOP_BLOCK_LEFS) flow/frozen_start.tcl
	@mkdir -p $(@D)
	LEFS="$(TOP_ECO_LEFS)" START_DEF=$< START_DB=$@ \
	$(OPENROAD) -exit -no_splash -threads $(THREADS) flow/frozen_start.tcl > $(TOP_ECO_BUILD)/start.log 2>&1 \
	  || { tail -20 $(TOP_ECO_BUILD)/start.log; exit 1; }

# merged GDS with the ECO'd partition
$(TOP_ECO_BUILD)/gds.stamp: $(TOP_BUILD)/final.def $(TOP_BLOCK_LEFS) \
  $(foreach partition,$(filter-out cfar_angle,$(TOP_PARTITIONS)),$(BUILD)/$(partition)/final.gds) $(TOP_ECO_BUILD)/angle.stamp FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^) flow/merge_gds.py,flow/settings/$(TOP).tcl,design finish)

$(TOP_ECO_BUILD)/final.gds: $(TOP_ECO_BUILD)/gds.stamp
	$(LAYOUT_PYTHON) flow/merge_gds.py $(TOP) $(TOP_BUILD)/final.def $@ \
	  $(foreach partition,$(TOP_PARTITIONS),--block $(TOP_BUILD)/abstracts/$(partition).lef=$(call eco_views,$(partition))/final.gds)

.PHONY: final-top-eco
final-top-eco: $(addprefix $(TOP_ECO_BUILD)/,$(TOP_ECO_COPIES) final.gds start.odb)

# flat timing of the 1.1 layout, with flat.mk's rules on the views of release 1.1
FLAT_ECO = FLAT_NAME=eco1 FLAT_VIEWS_$(TOP)=$(TOP_ECO_BUILD) FLAT_VIEWS_cfar_angle=$(ECO_ANGLE_VIEWS)
.PHONY: flat-timing-eco port-table-check-eco
flat-timing-eco: $(addprefix $(TOP_ECO_BUILD)/,$(TOP_ECO_COPIES)) $(TOP_ECO_BUILD)/angle.stamp
	@echo "flat timing of release 1.1, u_angle from $(ECO_ANGLE_VIEWS)"
	$(eco_make) $(FLAT_ECO) flat-timing

port-table-check-eco:
	$(eco_make) $(FLAT_ECO) port-table-check

# the top's own abstract and timing views, for chip integration
# Timing views come from an SDC without its driving cells, which would count into every
# arc, and from a session with one corner, so that each view has its own clock-to-output.
TOP_VIEWS = $(TOP_ECO_BUILD)/views
TOP_ECO_VIEW_CORNERS = SS TT FF
$(TOP_VIEWS)/views.sdc: constraints/$(TOP)/func.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(TOP_VIEWS)/views.stamp: $(TOP_BUILD)/route.odb $(TOP_ECO_BUILD)/final.spef $(TOP_VIEWS)/views.sdc \
  $(foreach corner,$(TOP_ECO_VIEW_CORNERS),$(BUILD)/cfar_lane/final_$(corner).lib) $(TOP_ECO_BUILD)/angle.stamp FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^) $(SDC_HELPER) flow/platform.tcl flow/timing.tcl flow/top_views.tcl flow/slack_figure.tcl,flow/settings/$(TOP).tcl,design)

# view (abstract or a corner), output, port figures
define top_view_session
@echo "$(1) view of $(TOP)"
@DESIGN=$(TOP) RESULTS=$(TOP_VIEWS) THREADS=$(THREADS) VIEW=$(1) TOP_DB=$(TOP_BUILD)/route.odb \
SPEF=$(TOP_ECO_BUILD)/final.spef VIEW_SDC=$(TOP_VIEWS)/views.sdc BLOCK_LIBS="$(call eco_block_libs,$(1))" \
OUTPUT=$(2) FIGURES=$(3) $(PNR) flow/top_views.tcl > $(TOP_VIEWS)/$(1).log 2>&1 \
  || { tail -30 $(TOP_VIEWS)/$(1).log; exit 1; }
endef

$(TOP_VIEWS)/$(TOP).lef: $(TOP_VIEWS)/views.stamp
	$(call top_view_session,abstract,$@)
	@grep -h "^abstract:" $(TOP_VIEWS)/abstract.log

$(TOP_VIEWS)/$(TOP)_%.lib $(TOP_VIEWS)/top_%.tsv: $(TOP_VIEWS)/views.stamp
	$(call top_view_session,$*,$(TOP_VIEWS)/$(TOP)_$*.lib,$(TOP_VIEWS)/top_$*.tsv)

.PHONY: top-views
top-views: $(TOP_VIEWS)/$(TOP).lef $(foreach corner,$(TOP_ECO_VIEW_CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib)

# A wrapper of two engines from the views is timed in plain OpenROAD, and its port slacks
# must be the top's own at the same corner within the tolerance. rst_n has a maximum delay
# that ignores the clock latency, and the view's setup arc of rst_n holds that latency, so
# its setup slack is listed apart.
TOP_VIEWS_TOLERANCE = 1
TOP_VIEWS_SKIP = rst_n:setup
TOP_VIEWS_CHECK_CORNERS = SS FF

$(TOP_VIEWS)/wrapper.v: $(TOP_ECO_BUILD)/final.v flow/top_views_wrapper.py
	$(PYTHON) flow/top_views_wrapper.py $< $@

# Liberty, slacks
top_views_wrapper = TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef TOP_LEF=$(TOP_VIEWS)/$(TOP).lef \
  TOP_LIB=$(1) WRAPPER=$(TOP_VIEWS)/wrapper.v WRAPPER_TOP=cfar_engines VIEW_SDC=$(TOP_VIEWS)/views.sdc FIGURES=$(2) \
  $(OPENROAD) -exit -no_splash flow/top_views_check.tcl > $(basename $(2)).log 2>&1 \
  || { tail -20 $(basename $(2)).log; exit 1; }

# corner, top's slacks, wrapper's slacks
top_views_compare = $(PYTHON) scripts/views_compare.py $(2) $(3) --label $(1) \
  --tolerance $(TOP_VIEWS_TOLERANCE) $(addprefix --skip ,$(TOP_VIEWS_SKIP))

$(TOP_VIEWS)/wrapper_%.tsv: $(TOP_VIEWS)/$(TOP)_%.lib $(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/wrapper.v flow/top_views_check.tcl \
  flow/slack_figure.tcl
	@$(call top_views_wrapper,$<,$@)

.PHONY: top-views-check top-views-check-bad
top-views-check: $(foreach corner,$(TOP_VIEWS_CHECK_CORNERS),$(TOP_VIEWS)/wrapper_$(corner).tsv $(TOP_VIEWS)/top_$(corner).tsv)
	@failed=0; for corner in $(TOP_VIEWS_CHECK_CORNERS); do \
	  $(call top_views_compare,$$corner,$(TOP_VIEWS)/top_$$corner.tsv,$(TOP_VIEWS)/wrapper_$$corner.tsv) || failed=1; \
	done; exit $$failed

# The bad input is the fast view in place of the slow one.
top-views-check-bad: $(TOP_VIEWS)/$(TOP)_FF.lib $(TOP_VIEWS)/top_SS.tsv $(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/wrapper.v
	@mkdir -p $(TOP_VIEWS)/bad
	@$(call top_views_wrapper,$(TOP_VIEWS)/$(TOP)_FF.lib,$(TOP_VIEWS)/bad/wrapper_FF_as_SS.tsv)
	@out=$$($(call top_views_compare,SS,$(TOP_VIEWS)/top_SS.tsv,$(TOP_VIEWS)/bad/wrapper_FF_as_SS.tsv)); status=$$?; \
	echo "$$out"; [ $$status != 0 ] && echo "$$out" | tail -1 | grep -q "differ by more than"

# hand-off of release 1.1: the lanes as in 1.0, the ECO'd angle partition, and the top
# on it with its own abstract and timing views
HANDOFF_ECO = $(BUILD)/handoff_eco1
ECO_ANGLE_SDC = $(TOP_ECO_BUILD)/cfar_angle
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,cfar_angle,$(mode),$(corner),$(ECO_ANGLE_VIEWS),$(ECO_ANGLE_SDC),\
    $(TOP_ECO_BUILD)/angle.stamp,)) \
  $(eval $(call handoff_sdc_rule,$(TOP),$(mode),$(corner),$(TOP_ECO_BUILD),$(TOP_ECO_BUILD),\
    $(TOP_ECO_BUILD)/final.v $(TOP_ECO_BUILD)/final_$(corner).spef $(TOP_BLOCK_LEFS) \
    $(BUILD)/cfar_lane/final_$(corner).lib $(TOP_ECO_BUILD)/angle.stamp,$(call eco_block_libs,$(corner))))))

HANDOFF_ECO_FILES = $(call handoff_level_files,cfar_lane,$(BUILD)/cfar_lane,$(BUILD)/cfar_lane) \
  $(call handoff_level_files,cfar_angle,$(ECO_ANGLE_VIEWS),$(ECO_ANGLE_SDC)) \
  $(call handoff_level_files,$(TOP),$(TOP_ECO_BUILD),$(TOP_ECO_BUILD)) \
  $(call handoff_partition_files,cfar_lane,$(TOP_BUILD)/abstracts/cfar_lane.lef,$(BUILD)/cfar_lane) \
  $(call handoff_partition_files,cfar_angle,$(TOP_BUILD)/abstracts/cfar_angle.lef,$(ECO_ANGLE_VIEWS)) \
  $(TOP)/$(TOP).lef=$(TOP_VIEWS)/$(TOP).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/$(TOP)_$(corner).lib=$(TOP_VIEWS)/$(TOP)_$(corner).lib) \
  $(TOP)/$(TOP).def=$(TOP_ECO_BUILD)/final.def port_table.rst=doc/port_table.rst
$(eval $(call handoff_rule,$(HANDOFF_ECO),$(HANDOFF_ECO_FILES),\
  $(filter-out $(ECO_ANGLE_VIEWS)/%,$(call handoff_sources,$(HANDOFF_ECO_FILES))) $(TOP_ECO_BUILD)/angle.stamp))

.PHONY: handoff handoff-eco
handoff handoff-eco: $(HANDOFF_ECO)/files.sha256

# the project's own checks on release 1.1
# Each runs release 1.0's rule in a make of its own, with the 1.1 views as parameters.
# The ECO'd files are marked old there, so that release 1.0's pattern rules never try to
# build them, and ECO_CHECK_FLAGS passes further options, such as -o for the 1.0 layouts.
ECO_CHECK_FLAGS ?=
eco_make = +@$(MAKE) --no-print-directory $(addprefix -o ,$(ECO_ANGLE_FILES)) $(ECO_CHECK_FLAGS)
ECO_CHECK_VIEWS = $(addprefix $(TOP_ECO_BUILD)/,$(TOP_ECO_COPIES)) $(TOP_ECO_BUILD)/angle.stamp
eco_routed = $(if $(filter cfar_angle,$(1)),$(ECO_ANGLE_VIEWS)/final.def,$(BUILD)/$(1)/route.def)
ECO_PARTITION_DEFS = $(foreach partition,$(TOP_PARTITIONS),$(partition)=$(call eco_routed,$(partition)),flow/settings/$(partition).tcl)
ECO_LEVEL_NETLISTS = $(TOP)=$(TOP_ECO_BUILD)/final.v $(foreach partition,$(TOP_PARTITIONS),$(partition)=$(call eco_views,$(partition))/final.v)

.PHONY: scan-chip-eco xcheck-eco check-floorplan-eco slvt-share-eco
scan-chip-eco: $(ECO_CHECK_VIEWS)
	$(eco_make) SCAN_DIR=$(BUILD)/scan_check/eco1 SCAN_VIEWS_$(TOP)=$(TOP_ECO_BUILD) \
	  SCAN_VIEWS_cfar_angle=$(ECO_ANGLE_VIEWS) scan-chip

xcheck-eco: $(ECO_TREE)/tree.done
	$(eco_make) XCHECK_DIR=$(BUILD)/xcheck/eco1 XCHECK_TREE=$(ECO_TREE)/ xcheck

# The partitions' utilization is read from their routed layouts, the ECO'd one's final.
check-floorplan-eco: $(TOP_ECO_BUILD)/angle.stamp
	$(eco_make) TOP_PARTITION_DEFS="$(ECO_PARTITION_DEFS)" check-floorplan

# Release 1.1 has no placed netlist of the ECO'd partition, so every level's share is
# taken from its final netlist, clock tree and hold buffers included.
slvt-share-eco: $(ECO_CHECK_VIEWS)
	$(eco_make) TOP_LEVEL_NETLISTS="$(ECO_LEVEL_NETLISTS)" slvt-share

# Steps for make signoff, once the layouts of release 1.1 are built. They take the 1.0
# layouts as they stand, in their own make too.
SIGNOFF_OWN_ECO = flat-timing-eco port-table-check-eco scan-chip-eco xcheck-eco check-floorplan-eco \
  slvt-share-eco top-views-check
$(foreach step,$(SIGNOFF_OWN_ECO),\
  $(eval signoff_command_$(step) = $$(MAKE) $$(signoff_built) ECO_CHECK_FLAGS="$$(signoff_built)" $(step)))

# the bump feed points in the configuration of release 1.1 too
power-sources: power-sources-eco
.PHONY: power-sources-eco
power-sources-eco: $(TOP_BUILD)/power_sources.toml flow/power_sources.py
	$(PYTHON) flow/power_sources.py $< signoff/$(TOP_ECO).toml
