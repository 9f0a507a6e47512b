POPPY ?= poppy
PYTHON ?= python3
BUILD ?= build
SCAN_THREADS ?= 4

SCAN_DIR = $(BUILD)/scan_check
SCAN_STAGE ?= final

# every threshold voltage of the kit at the slow corner, and the macro models
SCAN_LIBERTY = $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
SCAN_MODELS = rtl/models/fakeram_256x64.v rtl/models/fakeregfile_64x64.v rtl/models/fakeregfile_32x46.v

# A level's netlist comes from its own folder unless SCAN_VIEWS_<level> names another.
scan_netlist = $(or $(SCAN_VIEWS_$(1)),$(BUILD)/$(1))/$(SCAN_STAGE).v
SCAN_PARTITIONS = $(call scan_netlist,cfar_lane) $(call scan_netlist,cfar_angle)

# folder, top module, netlists, options
define scan_run
@test -n "$(SCAN_LIBERTY)" || { echo "no Liberty files under $(PLATFORM_DIR)"; exit 1; }
@mkdir -p $(1)
@rm -f $(1)/files.f $(1)/run.log
@$(PYTHON) scripts/scan_shift.py --top $(2) --out $(1) $(4) \
  $(addprefix --liberty ,$(SCAN_LIBERTY)) $(addprefix --model ,$(SCAN_MODELS)) $(3) > $(1)/trace.log 2>&1; \
trace=$$?; cat $(1)/trace.log; \
if [ ! -f $(1)/files.f ]; then echo "scan check of $(2): no testbench written"; exit 1; fi; \
$(POPPY) sim -f $(1)/files.f --top scan_shift_tb -nospecify --seed 1 \
  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) > $(1)/run.log 2>&1; \
sim=$$?; grep -h -E "^SCAN|ERROR" $(1)/run.log | head -30; \
if [ $$trace -ne 0 ] || [ $$sim -ne 0 ] || ! grep -q "^SCAN PASS" $(1)/run.log; then \
  echo "scan check of $(2) failed, see $(1)"; exit 1; fi
endef

.PHONY: scan scan-cfar_lane scan-cfar_angle scan-cfar_top scan-chip scan-netlist
scan: scan-cfar_lane scan-cfar_angle scan-cfar_top scan-chip

scan-cfar_lane scan-cfar_angle: scan-%: scripts/scan_shift.py $(BUILD)/%/$(SCAN_STAGE).v
	$(call scan_run,$(SCAN_DIR)/$*,$*,$(call scan_netlist,$*))

# The top's chains 0 to 99 run through the partitions, which stand empty
# here, so only its own chains are shifted. scan-chip shifts all of them.
scan-cfar_top: scripts/scan_shift.py $(call scan_netlist,cfar_top) $(SCAN_PARTITIONS)
	$(call scan_run,$(SCAN_DIR)/cfar_top,cfar_top,$(call scan_netlist,cfar_top),\
	  --chains 100:111 $(addprefix --blackbox ,$(SCAN_PARTITIONS)))

scan-chip: scripts/scan_shift.py $(call scan_netlist,cfar_top) $(SCAN_PARTITIONS)
	$(call scan_run,$(SCAN_DIR)/chip,cfar_top,$(call scan_netlist,cfar_top) $(SCAN_PARTITIONS))

# any other stitched netlist: make scan-netlist SCAN_NETLIST=FILE SCAN_TOP=MODULE
scan-netlist: scripts/scan_shift.py $(SCAN_NETLIST)
	$(if $(and $(SCAN_NETLIST),$(SCAN_TOP)),,$(error set SCAN_NETLIST and SCAN_TOP))
	$(call scan_run,$(SCAN_DIR)/$(basename $(notdir $(SCAN_NETLIST))),$(SCAN_TOP),$(SCAN_NETLIST),$(SCAN_OPTIONS))
