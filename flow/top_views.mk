# the top's own abstract and timing views, for chip integration
# Timing views come from an SDC without its driving cells, which would count into every
# arc, and from a session with one corner, so that each view has its own clock-to-output.
TOP_VIEWS = $(TOP_BUILD)/views
TOP_VIEW_CORNERS_ALL = SS TT FF
top_block_libs = $(foreach partition,$(TOP_PARTITIONS),$(BUILD)/$(partition)/final_$(1).lib)

$(TOP_VIEWS)/views.sdc: constraints/$(TOP)/func.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(TOP_VIEWS)/views.stamp: $(TOP_BUILD)/route.odb $(TOP_BUILD)/final.spef $(TOP_VIEWS)/views.sdc \
  $(foreach corner,$(TOP_VIEW_CORNERS_ALL),$(call top_block_libs,$(corner))) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^) $(SDC_HELPER) flow/platform.tcl flow/timing.tcl flow/top_views.tcl flow/slack_figure.tcl,flow/settings/$(TOP).tcl,design)

# view (abstract or a corner), output, port figures
define top_view_session
@echo "$(1) view of $(TOP)"
@DESIGN=$(TOP) RESULTS=$(TOP_VIEWS) THREADS=$(THREADS) VIEW=$(1) TOP_DB=$(TOP_BUILD)/route.odb \
SPEF=$(TOP_BUILD)/final.spef VIEW_SDC=$(TOP_VIEWS)/views.sdc BLOCK_LIBS="$(call top_block_libs,$(1))" \
OUTPUT=$(2) FIGURES=$(3) $(PNR) flow/top_views.tcl > $(TOP_VIEWS)/$(1).log 2>&1 \
  || { tail -30 $(TOP_VIEWS)/$(1).log; exit 1; }
endef

$(TOP_VIEWS)/$(TOP).lef: $(TOP_VIEWS)/views.stamp
	$(call top_view_session,abstract,$@)
	@grep -h "^abstract:" $(TOP_VIEWS)/abstract.log

$(TOP_VIEWS)/$(TOP)_%.lib $(TOP_VIEWS)/top_%.tsv: $(TOP_VIEWS)/views.stamp
	$(call top_view_session,$*,$(TOP_VIEWS)/$(TOP)_$*.lib,$(TOP_VIEWS)/top_$*.tsv)

.PHONY: top-views
top-views: $(TOP_VIEWS)/$(TOP).lef $(foreach corner,$(TOP_VIEW_CORNERS_ALL),$(TOP_VIEWS)/$(TOP)_$(corner).lib)

# A wrapper of two engines from the views is timed in plain OpenROAD, and its port slacks
# must be the top's own at the same corner within the tolerance. rst_n has a maximum delay
# that ignores the clock latency, and the view's setup arc of rst_n holds that latency, so
# its setup slack is listed apart.
TOP_VIEWS_TOLERANCE = 1
TOP_VIEWS_SKIP = rst_n:setup
TOP_VIEWS_CHECK_CORNERS = SS FF

$(TOP_VIEWS)/wrapper.v: $(TOP_BUILD)/final.v flow/top_views_wrapper.py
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
