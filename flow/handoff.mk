# hand-off views for chip integration
HANDOFF = $(BUILD)/handoff
HANDOFF_LEVELS = $(TOP_PARTITIONS) $(TOP)
# func is the locked 937 ps set, func_1200 the 1.2 GHz grade's, and shift serves both
HANDOFF_MODES = func func_1200 shift
HANDOFF_CORNERS = SS TT FF
# every SDC sources this helper of the sign-off command for the mean clock arrival
SDC_HELPER = /opt/signoff/sdc.tcl

# parasitics for each corner, from the routed database
$(BUILD)/%/extract.stamp: $(BUILD)/%/route.odb FORCE
	$(call stamp,extract,design extract,$< flow/platform.tcl flow/extract.tcl)

# The corners are extracted in order, so the first one's file is the oldest.
HANDOFF_FIRST_SPEF = $(BUILD)/%/final_$(firstword $(HANDOFF_CORNERS)).spef
$(HANDOFF_FIRST_SPEF): export EXTRACT_CORNERS = $(HANDOFF_CORNERS)
$(HANDOFF_FIRST_SPEF): $(BUILD)/%/extract.stamp
	$(call run_stage,extract,extract)

$(foreach corner,$(wordlist 2,$(words $(HANDOFF_CORNERS)),$(HANDOFF_CORNERS)),$(BUILD)/%/final_$(corner).spef): $(HANDOFF_FIRST_SPEF)
	@test -f $@

# stand-alone constraints
# The helper's clock arrival is resolved for each level, mode and corner on the routed
# netlist and that corner's parasitics, as a session of that corner alone takes it.
# level, corner: the partitions' abstracts and timing views that the top reads
handoff_block_lefs = $(if $(filter $(TOP),$(1)),$(TOP_BLOCK_LEFS))
handoff_block_libs = $(if $(filter $(TOP),$(1)),$(call top_block_libs,$(2)))

# stamp, files, settings file, settings arrays (design if none)
define content_stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2) && tclsh flow/stamp.tcl $(3) "$(or $(4),design)"; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# level, mode, corner, folder of the level's views, folder of the SDC, prerequisites,
# partitions' Liberty
define handoff_sdc_rule
$(5)/handoff_$(2)_$(3).stamp: $(6) FORCE
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) constraints/$(1)/$(2).sdc $(SDC_HELPER) \
	  flow/platform.tcl flow/timer_warnings.tcl flow/handoff_load.tcl flow/handoff_sdc.tcl,flow/settings/$(1).tcl)

$(5)/handoff_$(2)_$(3).sdc: $(5)/handoff_$(2)_$(3).stamp
	@echo "hand-off constraints of $(1), $(2) at $(3)"
	@DESIGN=$(1) RESULTS=$(5) THREADS=$$(THREADS) MODE=$(2) CORNER=$(3) \
	NETLIST=$(4)/final.v SPEF=$(4)/final_$(3).spef \
	BLOCK_LEFS="$(call handoff_block_lefs,$(1))" BLOCK_LIBS="$(7)" \
	SDC=constraints/$(1)/$(2).sdc SDC_HELPER=$(SDC_HELPER) OUTPUT=$$@ \
	$$(OPENROAD) -exit -no_splash flow/handoff_sdc.tcl > $(5)/handoff_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(5)/handoff_$(2)_$(3).log; exit 1; }
	@grep -h "reference pin" $(5)/handoff_$(2)_$(3).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner),$(BUILD)/$(level),$(BUILD)/$(level),\
    $(BUILD)/$(level)/final.v $(BUILD)/$(level)/final_$(corner).spef $(call handoff_block_lefs,$(level)) \
    $(call handoff_block_libs,$(level),$(corner)),$(call handoff_block_libs,$(level),$(corner)))))))

# delivered files, as NAME=BUILT
# The partitions' LEF is the abstract that the top was built on.
# level, folder of its views, folder of its SDC
handoff_level_files = $(1)/$(1).gds=$(2)/final.gds $(1)/$(1).v=$(2)/final.v $(1)/$(1)_spares.tsv=$(2)/spares.tsv \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).spef=$(2)/final_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),$(1)/$(1)_$(mode)_$(corner).sdc=$(3)/handoff_$(mode)_$(corner).sdc))
# level, abstract, folder of its timing views
handoff_partition_files = $(1)/$(1).lef=$(2) \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib=$(3)/final_$(corner).lib)
# The top also comes with its own abstract and timing views.
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_files,$(level),$(BUILD)/$(level),$(BUILD)/$(level))) \
  $(foreach partition,$(TOP_PARTITIONS),$(call handoff_partition_files,$(partition),$(TOP_BUILD)/abstracts/$(partition).lef,$(BUILD)/$(partition))) \
  $(TOP)/$(TOP).lef=$(TOP_VIEWS)/$(TOP).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/$(TOP)_$(corner).lib=$(TOP_VIEWS)/$(TOP)_$(corner).lib) \
  $(TOP)/$(TOP).def=$(TOP_BUILD)/final.def port_table.rst=doc/port_table.rst
handoff_sources = $(foreach file,$(1),$(word 2,$(subst =, ,$(file))))
HANDOFF_SOURCES = $(call handoff_sources,$(HANDOFF_FILES))

# folder, files, prerequisites
define handoff_rule
$(1).stamp: $(3) FORCE
	$$(if $$(filter final,$$(TOP_ABSTRACT_STAGE)),,$$(error the hand-off needs the top built on the finished partitions, not on TOP_ABSTRACT_STAGE=$$(TOP_ABSTRACT_STAGE)))
	@{ sha256sum $(call handoff_sources,$(2)) flow/handoff.py && echo $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/files.sha256: $(1).stamp
	$$(PYTHON) flow/handoff.py $(1) $(2)
endef
$(eval $(call handoff_rule,$(HANDOFF),$(HANDOFF_FILES),$(HANDOFF_SOURCES)))

.PHONY: handoff
handoff: $(HANDOFF)/files.sha256

# The delivered constraints must time every level as the project's own do, in plain
# OpenROAD on the delivered netlist and parasitics, and read no file outside the hand-off.
HANDOFF_CHECK = $(BUILD)/handoff_check
HANDOFF_SESSIONS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(level)/$(mode)/$(corner))))

# level, mode, corner, project or delivered, constraints, figures
handoff_session = DESIGN=$(1) RESULTS=$(dir $(6)) THREADS=$(THREADS) CORNER=$(3) \
  NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
  $(if $(filter $(TOP),$(1)),BLOCK_LEFS="$(foreach partition,$(TOP_PARTITIONS),$(HANDOFF)/$(partition)/$(partition).lef)" \
    BLOCK_LIBS="$(foreach partition,$(TOP_PARTITIONS),$(HANDOFF)/$(partition)/$(partition)_$(3).lib)") \
  SDC_KIND=$(4) SDC=$(5) HANDOFF=$(HANDOFF) FIGURES=$(6) \
  $(OPENROAD) -exit -no_splash flow/handoff_timing.tcl > $(basename $(6)).log 2>&1

# A session that fails leaves no figures, and the comparison counts it as not timed.
# level, mode, corner, project or delivered, constraints
define handoff_check_rule
$(HANDOFF_CHECK)/$(1)/$(2)_$(3).$(4).tsv: $(HANDOFF)/files.sha256 FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	@$$(call handoff_session,$(1),$(2),$(3),$(4),$(5),$$@) \
	  || { echo "timing of $(1), $(2) at $(3) with the $(4) constraints failed:"; tail -5 $$(basename $$@).log; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_check_rule,$(level),$(mode),$(corner),project,constraints/$(level)/$(mode).sdc)) \
  $(eval $(call handoff_check_rule,$(level),$(mode),$(corner),delivered,$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))))

handoff_figures = $(HANDOFF_CHECK)/$(word 1,$(subst /, ,$(1)))/$(word 2,$(subst /, ,$(1)))_$(word 3,$(subst /, ,$(1))).$(2).tsv

.PHONY: handoff-sdc-check handoff-sdc-check-bad
handoff-sdc-check: $(foreach session,$(HANDOFF_SESSIONS),$(call handoff_figures,$(session),project) $(call handoff_figures,$(session),delivered))
	@$(PYTHON) scripts/handoff_sdc_check.py \
	  $(foreach session,$(HANDOFF_SESSIONS),$(session)=$(call handoff_figures,$(session),project),$(call handoff_figures,$(session),delivered)) \
	  > $(HANDOFF_CHECK)/summary.txt; status=$$?; cat $(HANDOFF_CHECK)/summary.txt; exit $$status

# Two bad delivered constraints for the lane in the functional mode at SS, each of which
# must fail the comparison for its own reason: one resolved before the clock tree, and
# the project's own, which sources the helper.
HANDOFF_BAD = $(HANDOFF_CHECK)/bad
handoff-sdc-check-bad: $(HANDOFF)/files.sha256
	@mkdir -p $(HANDOFF_BAD)
	@rm -f $(HANDOFF_BAD)/*.tsv
	@$(call handoff_session,cfar_lane,func,SS,project,constraints/cfar_lane/func.sdc,$(HANDOFF_BAD)/project.tsv) || true
	@$(call handoff_session,cfar_lane,func,SS,delivered,tests/cases/handoff_sdc_bad/cfar_lane_func.sdc,$(HANDOFF_BAD)/before_tree.tsv) || true
	@$(call handoff_session,cfar_lane,func,SS,delivered,constraints/cfar_lane/func.sdc,$(HANDOFF_BAD)/helper.tsv) || true
	@out=$$($(PYTHON) scripts/handoff_sdc_check.py \
	  cfar_lane/func/SS=$(HANDOFF_BAD)/project.tsv,$(HANDOFF_BAD)/before_tree.tsv \
	  cfar_lane/func/SS=$(HANDOFF_BAD)/project.tsv,$(HANDOFF_BAD)/helper.tsv); \
	echo "$$out"; echo "$$out" | tail -1 | grep -q "^handoff_sdc_check: 2 of 2 failed$$" \
	  && echo "$$out" | grep -q "  differs: " \
	  && echo "$$out" | grep -q "  reads outside the hand-off: .*$(SDC_HELPER)"
