# release 1.4: the top of release 1.3 on the angle partition with the overflow ECO
# The top's place, clock-tree, route and final stamps hold the checksums of the angle
# partition's Liberty, so these rules read the ECO'd views from their own folder and
# write only into $(TOP_ECO2_BUILD). Nothing of the top's own stages is redone.
TOP_ECO2 = cfar_top_eco2
TOP_ECO2_BUILD = $(BUILD)/$(TOP_ECO2)

# The ECO'd partition's finished views.
# ECO2_ANGLE_VIEWS=$(BUILD)/cfar_angle puts release 1.3's views in their place, to try
# the rules before the ECO has run.
ECO2_ANGLE_BUILD = $(BUILD)/cfar_angle_eco2
ECO2_ANGLE_VIEWS ?= $(ECO2_ANGLE_BUILD)
eco2_views = $(if $(filter cfar_angle,$(1)),$(ECO2_ANGLE_VIEWS),$(BUILD)/$(1))
eco2_block_libs = $(foreach partition,$(TOP_PARTITIONS),$(call eco2_views,$(partition))/final_$(1).lib)

# The ECO's own rules build these files. They are read here through a stamp of their
# checksums, never as prerequisites, because release 1.3's pattern rules would otherwise
# try to build the ECO's folder as a level of its own.
ECO2_ANGLE_FILES = $(addprefix $(ECO2_ANGLE_VIEWS)/,final.lef final.gds final.def final.v final.spef route.odb \
  $(foreach corner,$(HANDOFF_CORNERS),final_$(corner).lib final_$(corner).spef))

# stamp, files, settings arrays
define top_eco2_stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2) && tclsh flow/stamp.tcl flow/settings/$(TOP).tcl "$(3)"; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# The top was built on release 1.3's abstract of the angle partition, and a metal-only
# ECO must leave it byte for byte.
$(TOP_ECO2_BUILD)/angle.stamp: $(TOP_BUILD)/abstracts/cfar_angle.lef FORCE
	@missing="$(strip $(foreach file,$(ECO2_ANGLE_FILES),$(if $(wildcard $(file)),,$(file))))"; \
	if [ -n "$$missing" ]; then echo "the ECO'd angle partition lacks:$$missing"; exit 1; fi
	@cmp -s $(ECO2_ANGLE_VIEWS)/final.lef $< || { \
	  echo "$(ECO2_ANGLE_VIEWS)/final.lef differs from $<, the abstract that $(TOP) was built on"; exit 1; }
	$(call top_eco2_stamp,$@,$(ECO2_ANGLE_FILES),design)

# layout of the top, unchanged
TOP_ECO2_COPIES = final.def final.v final.spef
$(addprefix $(TOP_ECO2_BUILD)/,$(TOP_ECO2_COPIES)): $(TOP_ECO2_BUILD)/%: $(TOP_BUILD)/%
	@mkdir -p $(@D)
	cp $< $@

# The sign-off command's frozen check refuses a start that is the same file as the final
# layout, and reads no database of the router's newer schema. The start is therefore
# release 1.3's final DEF as a database of the plain OpenROAD that the command runs.
TOP_ECO2_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_LEFS) $(TOP_BLOCK_LEFS)
$(TOP_ECO2_BUILD)/start.odb: $(TOP_BUILD)/final.def $(TOP_BLOCK_LEFS) flow/frozen_start.tcl
	@mkdir -p $(@D)
	LEFS="$(TOP_ECO2_LEFS)" START_DEF=$< START_DB=$@ \
	$(OPENROAD) -exit -no_splash -threads $(THREADS) flow/frozen_start.tcl > $(TOP_ECO2_BUILD)/start.log 2>&1 \
	  || { tail -20 $(TOP_ECO2_BUILD)/start.log; exit 1; }

# merged GDS with the ECO'd partition
$(TOP_ECO2_BUILD)/gds.stamp: $(TOP_BUILD)/final.def $(TOP_BLOCK_LEFS) \
  $(foreach partition,$(filter-out cfar_angle,$(TOP_PARTITIONS)),$(BUILD)/$(partition)/final.gds) \
  $(TOP_ECO2_BUILD)/angle.stamp FORCE
	$(call top_eco2_stamp,$@,$(filter-out FORCE,$^) flow/merge_gds.py,design finish)

$(TOP_ECO2_BUILD)/final.gds: $(TOP_ECO2_BUILD)/gds.stamp
	$(LAYOUT_PYTHON) flow/merge_gds.py $(TOP) $(TOP_BUILD)/final.def $@ \
	  $(foreach partition,$(TOP_PARTITIONS),--block $(TOP_BUILD)/abstracts/$(partition).lef=$(call eco2_views,$(partition))/final.gds)

.PHONY: final-top-eco2
final-top-eco2: $(addprefix $(TOP_ECO2_BUILD)/,$(TOP_ECO2_COPIES) final.gds start.odb)

# the project's own checks on release 1.4
# Each runs release 1.3's rule in a make of its own, with the 1.4 views as parameters.
# The ECO'd files are marked old there, so that release 1.3's pattern rules never try to
# build them, and ECO2_CHECK_FLAGS passes further options, such as -o for the 1.3 layouts.
ECO2_CHECK_FLAGS ?=
eco2_make = +@$(MAKE) --no-print-directory $(addprefix -o ,$(ECO2_ANGLE_FILES) $(ECO2_ANGLE_VIEWS)/spares.tsv) \
  $(ECO2_CHECK_FLAGS)
ECO2_CHECK_VIEWS = $(addprefix $(TOP_ECO2_BUILD)/,$(TOP_ECO2_COPIES)) $(TOP_ECO2_BUILD)/angle.stamp

.PHONY: flat-timing-eco2 port-table-check-eco2 scan-chip-eco2 check-floorplan-eco2 slvt-share-eco2 \
  clock-figures-eco2 top-views-eco2 top-views-check-eco2

# flat timing and the port table, with flat.mk's rules on the views of release 1.4
FLAT_ECO2 = FLAT_NAME=eco2 FLAT_VIEWS_$(TOP)=$(TOP_ECO2_BUILD) FLAT_VIEWS_cfar_angle=$(ECO2_ANGLE_VIEWS)
flat-timing-eco2: $(ECO2_CHECK_VIEWS)
	@echo "flat timing of release 1.4, u_angle from $(ECO2_ANGLE_VIEWS)"
	$(eco2_make) $(FLAT_ECO2) flat-timing

port-table-check-eco2:
	$(eco2_make) $(FLAT_ECO2) port-table-check

# A spare flop that the ECO uses keeps its place in its chain, so every chain still
# shifts from its own pins.
scan-chip-eco2: $(ECO2_CHECK_VIEWS)
	$(eco2_make) SCAN_DIR=$(BUILD)/scan_check/eco2 SCAN_VIEWS_$(TOP)=$(TOP_ECO2_BUILD) \
	  SCAN_VIEWS_cfar_angle=$(ECO2_ANGLE_VIEWS) scan-chip

# The partitions' utilization is read from their routed layouts, the ECO'd one's final.
eco2_routed = $(if $(filter cfar_angle,$(1)),$(ECO2_ANGLE_VIEWS)/final.def,$(BUILD)/$(1)/route.def)
ECO2_PARTITION_DEFS = $(foreach partition,$(TOP_PARTITIONS),$(partition)=$(call eco2_routed,$(partition)),flow/settings/$(partition).tcl)
check-floorplan-eco2: $(TOP_ECO2_BUILD)/angle.stamp
	$(eco2_make) TOP_PARTITION_DEFS="$(ECO2_PARTITION_DEFS)" check-floorplan

ECO2_LEVEL_NETLISTS = $(TOP)=$(TOP_ECO2_BUILD)/final.v \
  $(foreach partition,$(TOP_PARTITIONS),$(partition)=$(call eco2_views,$(partition))/final.v)
slvt-share-eco2: $(ECO2_CHECK_VIEWS)
	$(eco2_make) TOP_LEVEL_NETLISTS="$(ECO2_LEVEL_NETLISTS)" slvt-share

# The top's clock figures take the ECO'd partition's Liberty, and the partition's its
# routed database and parasitics.
clock-figures-eco2: $(TOP_ECO2_BUILD)/angle.stamp
	$(eco2_make) CLOCK_NAME=eco2 CLOCK_LEVEL_cfar_angle=$(ECO2_ANGLE_VIEWS) clock-figures

# the top's own abstract and timing views, on the ECO'd partition's Liberty
TOP_ECO2_VIEWS = $(TOP_ECO2_BUILD)/views
TOP_VIEWS_ECO2 = TOP_VIEWS=$(TOP_ECO2_VIEWS) TOP_BLOCK_VIEWS_cfar_angle=$(ECO2_ANGLE_VIEWS)
TOP_ECO2_VIEW_FILES = $(TOP_ECO2_VIEWS)/$(TOP).lef $(foreach corner,$(TOP_VIEW_CORNERS_ALL),$(TOP_ECO2_VIEWS)/$(TOP)_$(corner).lib)

# The make of its own defines these files by top_views.mk's rules, and must not call
# itself again.
ifneq ($(TOP_VIEWS),$(TOP_ECO2_VIEWS))
$(TOP_ECO2_VIEW_FILES) &: $(TOP_ECO2_BUILD)/angle.stamp FORCE
	$(eco2_make) $(TOP_VIEWS_ECO2) top-views
endif

top-views-eco2: $(TOP_ECO2_VIEW_FILES)

top-views-check-eco2: $(TOP_ECO2_BUILD)/angle.stamp
	$(eco2_make) $(TOP_VIEWS_ECO2) top-views-check

# the bump feed points in the configuration of release 1.4 too
power-sources: power-sources-eco2
.PHONY: power-sources-eco2
power-sources-eco2: $(TOP_BUILD)/power_sources.toml flow/power_sources.py
	$(PYTHON) flow/power_sources.py $< signoff/$(TOP_ECO2).toml
