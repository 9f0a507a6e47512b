TOP := cfar_top
TOP_BUILD = $(BUILD)/$(TOP)

# The top is built on the partitions' abstracts of this stage, the finished ones with their
# timing views. Each is copied under the partition's name, because the reader names a LEF
# library after its file and takes only one library of a name.
TOP_ABSTRACT_STAGE ?= final
TOP_PARTITIONS = cfar_lane cfar_angle
TOP_BLOCK_LEFS = $(foreach partition,$(TOP_PARTITIONS),$(TOP_BUILD)/abstracts/$(partition).lef)

top_views = $(BUILD)/$(1)

$(foreach partition,$(TOP_PARTITIONS),$(eval \
$(TOP_BUILD)/abstracts/$(partition).lef: $(call top_views,$(partition))/$(TOP_ABSTRACT_STAGE).lef ; \
	@mkdir -p $$(@D) && cp $$< $$@))

# The finished partitions come with timing views, the placed ones without, and are then
# black boxes in the top's timing.
TOP_VIEW_CORNERS = SS FF
TOP_BLOCK_LIBS = $(if $(filter final,$(TOP_ABSTRACT_STAGE)),\
  $(foreach partition,$(TOP_PARTITIONS),$(foreach corner,$(TOP_VIEW_CORNERS),$(call top_views,$(partition))/final_$(corner).lib)))

TOP_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

# stage, settings arrays, files
define top_stamp
@mkdir -p $(TOP_BUILD)
@{ sha256sum $(3) && tclsh flow/stamp.tcl flow/settings/$(TOP).tcl "$(2)"; } > $(TOP_BUILD)/$(1).stamp.new
@if cmp -s $(TOP_BUILD)/$(1).stamp.new $(TOP_BUILD)/$(1).stamp; then rm $(TOP_BUILD)/$(1).stamp.new; \
else mv $(TOP_BUILD)/$(1).stamp.new $(TOP_BUILD)/$(1).stamp; echo "$(1) of $(TOP) changes"; fi
endef

# script, log
define top_stage
$(if $(PNR),,$(error PNR, the place-and-route command, is not set))
@echo "$(2) of $(TOP)"
@start=$$(date +%s); \
DESIGN=$(TOP) RESULTS=$(TOP_BUILD) THREADS=$(THREADS) \
NETLIST=$(TOP_BUILD)/synth.v SDC=constraints/$(TOP)/$(LAYOUT_SDC).sdc \
BLOCK_LEFS="$(TOP_BLOCK_LEFS)" BLOCK_LIBS="$(TOP_BLOCK_LIBS)" \
$(PNR) flow/$(1).tcl > $(TOP_BUILD)/$(2).log 2>&1 || { tail -30 $(TOP_BUILD)/$(2).log; exit 1; }; \
echo "$(2) of $(TOP) took $$(( $$(date +%s) - start )) s"
endef

# floorplan: die from the abstracts, partitions, record FIFO, taps, tie cells, scan flops, pins
$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth.v $(TOP_BLOCK_LEFS) FORCE
	$(call top_stamp,floorplan,design floorplan place,$(TOP_BUILD)/synth.v $(TOP_BLOCK_LEFS) \
	  flow/platform.tcl flow/floorplan_top.tcl flow/top_pins.tsv flow/scan_swap.tcl)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(call top_stage,floorplan_top,floorplan)

# power grid: rails and straps in the strips and channels, M8 and M9 over all, bumps
$(TOP_BUILD)/pdn.stamp: $(TOP_BUILD)/floorplan.odb FORCE
	$(call top_stamp,pdn,design floorplan pdn,$< flow/pdn_top.tcl)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.stamp
	$(call top_stage,pdn_top,pdn)

$(TOP_BUILD)/bumps.txt $(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/pdn.odb
	@test -f $@

# The sign-off configurations of both grades carry the bump feed points in their [power]
# tables, written from the power grid stage's file and committed with them.
.PHONY: power-sources
power-sources: $(TOP_BUILD)/power_sources.toml flow/power_sources.py
	$(PYTHON) flow/power_sources.py $< signoff/$(TOP).toml signoff/$(TOP)_1200.toml

# placement: global placement, scan chains, repair, legal placement, timing at SS
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/pdn.odb FORCE
	$(call top_stamp,place,design floorplan pdn place spares route,$< $(TOP_BLOCK_LIBS) constraints/$(TOP)/$(LAYOUT_SDC).sdc \
	  flow/platform.tcl flow/timing.tcl flow/checks.tcl flow/place_top.tcl flow/spares.tcl flow/spare_grid.tcl \
	  flow/spare_reach.txt)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.stamp
	$(call top_stage,place_top,place)

$(TOP_BUILD)/place.def: $(TOP_BUILD)/place.odb
	@test -f $@

# clock tree: FIFO clock pins on the register tree, setup and hold repair
$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/place.odb FORCE
	$(call top_stamp,cts,design cts route,$< $(TOP_BLOCK_LIBS) constraints/$(TOP)/$(LAYOUT_SDC).sdc flow/platform.tcl \
	  flow/timing.tcl flow/macro_clocks.tcl flow/cts_top.tcl flow/cts_repair.tcl)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp
	$(call top_stage,cts_top,cts)

# routing: global route with repair, detailed route, fill
$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/cts.odb FORCE
	$(call top_stamp,route,design cts route,$< $(TOP_BLOCK_LIBS) constraints/$(TOP)/$(LAYOUT_SDC).sdc flow/platform.tcl \
	  flow/timing.tcl flow/macro_clocks.tcl flow/spare_tree.tcl flow/route_top.tcl flow/route_detail.tcl)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.stamp
	$(call top_stage,route_top,route)

$(TOP_BUILD)/route.def: $(TOP_BUILD)/route.odb
	@test -f $@

# hand-off: checks, DEF, netlist, parasitics, timing at SS and FF
$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/route.odb FORCE
	$(call top_stamp,final,design floorplan route finish,$< $(TOP_BLOCK_LIBS) constraints/$(TOP)/$(LAYOUT_SDC).sdc flow/platform.tcl \
	  flow/timing.tcl flow/finish_top.tcl)

$(TOP_BUILD)/final.def: $(TOP_BUILD)/final.stamp
	$(call top_stage,finish_top,final)

$(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.def
	@test -f $@

# The partitions' drawn layouts take the place of their abstracts.
TOP_BLOCK_GDS = $(foreach partition,$(TOP_PARTITIONS),$(call top_views,$(partition))/final.gds)
$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/final.def $(TOP_BLOCK_LEFS) $(TOP_BLOCK_GDS) FORCE
	$(call top_stamp,gds,design finish,$(TOP_BUILD)/final.def $(TOP_BLOCK_LEFS) $(TOP_BLOCK_GDS) flow/merge_gds.py)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.stamp
	$(LAYOUT_PYTHON) flow/merge_gds.py $(TOP) $(TOP_BUILD)/final.def $@ \
	  $(foreach partition,$(TOP_PARTITIONS),--block $(TOP_BUILD)/abstracts/$(partition).lef=$(call top_views,$(partition))/final.gds)

# pictures, without the supply mesh
define top_picture
$(TOP_BUILD)/$(1).png: $(TOP_BUILD)/$(1).def flow/picture_top.tcl
	PICTURE_DEF=$$< PICTURE=$$@ BLOCK_LEFS="$$(TOP_BLOCK_LEFS)" QT_QPA_PLATFORM=offscreen \
	$$(OPENROAD) -exit -no_splash flow/picture_top.tcl > $(TOP_BUILD)/picture_$(1).log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/picture_$(1).log; exit 1; }
endef
$(foreach stage,place route final,$(eval $(call top_picture,$(stage))))

# own checks
# The floorplan check reads the placed top and the routed partitions with their settings,
# since a partition's utilization counts its clock tree and hold buffers. The SLVT check
# reads every level's netlist, the final ones on the finished partitions.
TOP_PARTITION_DEFS = $(foreach partition,$(TOP_PARTITIONS),$(partition)=$(call top_views,$(partition))/route.def,flow/settings/$(partition).tcl)
TOP_NETLIST_STAGE = $(if $(filter final,$(TOP_ABSTRACT_STAGE)),final,place)
TOP_LEVEL_NETLISTS = $(foreach level,$(TOP) $(TOP_PARTITIONS),$(level)=$(call top_views,$(level))/$(TOP_NETLIST_STAGE).v)

.PHONY: floorplan-top pdn-top place-top cts-top route-top final-top check-floorplan slvt-share check-floorplan-bad slvt-share-bad
floorplan-top: $(TOP_BUILD)/floorplan.odb
pdn-top: $(TOP_BUILD)/pdn.odb
place-top: $(TOP_BUILD)/place.odb $(TOP_BUILD)/place.png
cts-top: $(TOP_BUILD)/cts.odb
route-top: $(TOP_BUILD)/route.odb $(TOP_BUILD)/route.png
final-top: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png

check-floorplan: $(TOP_BUILD)/place.def $(foreach partition,$(TOP_PARTITIONS),$(call top_views,$(partition))/route.def)
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings/$(TOP).tcl \
	  $(addprefix --lef ,$(TOP_LEFS) $(TOP_BLOCK_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef) \
	  --def $(TOP_BUILD)/place.def $(addprefix --partition ,$(TOP_PARTITION_DEFS))

slvt-share: $(foreach level,$(TOP) $(TOP_PARTITIONS),$(call top_views,$(level))/$(TOP_NETLIST_STAGE).v)
	$(PYTHON) scripts/slvt_share.py $(TOP_LEVEL_NETLISTS)

# Each check must fail on its small bad input in tests/cases, and these targets pass only
# when it ends with its count of failed rules, not on a crash.
check-floorplan-bad:
	@out=$$($(PYTHON) scripts/check_floorplan.py --settings flow/settings/$(TOP).tcl \
	  --lef tests/cases/floorplan_bad/cells.lef --def tests/cases/floorplan_bad/top.def \
	  --partition cfar_lane=tests/cases/floorplan_bad/lane.def,tests/cases/floorplan_bad/lane_settings.tcl); \
	echo "$$out"; echo "$$out" | tail -1 | grep -q "^check_floorplan: [0-9]* failed$$"

slvt-share-bad:
	@out=$$($(PYTHON) scripts/slvt_share.py cfar_top=tests/cases/slvt_over/netlist.v); \
	echo "$$out"; echo "$$out" | tail -1 | grep -q "^slvt_share: [0-9]* failed$$"
