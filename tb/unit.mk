# Unit benches of the partitions and the top-level bench at the other size, in Verilator.
VERILATOR ?= verilator
UNIT_DIR = $(BUILD)/unit
UNIT_THREADS ?= 4
UNIT_MODELS = rtl/models/fakeram_256x64.v rtl/models/fakeregfile_64x64.v \
  rtl/models/fakeregfile_32x46.v rtl/models/ICGx1_ASAP7_75t_R.v

# the unit benches run as the sign-off configurations list them
extra_bench_runs = $(shell $(PYTHON) -c 'import tomllib; print(" ".join(chr(34) + p + chr(34) for p in tomllib.load(open("signoff/$(1).toml", "rb"))["extra_bench"][0]["plusargs"]))')
LANE_UNIT_RUNS = $(call extra_bench_runs,cfar_lane)
ANGLE_UNIT_RUNS = $(call extra_bench_runs,cfar_angle)
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(chr(34) + p + chr(34) for p in json.load(open("design.json"))["bench"]["plusargs"]))')

# bench top, folder, sources, options, runs
define unit_bench
@mkdir -p $(2)
$(VERILATOR) --binary --timing -j $(UNIT_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(1) $(4) \
  -Mdir $(2)/obj -o sim $(3) > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
@failed=0; for run in $(5); do \
  log=$(2)/run_$$(echo "$$run" | tr ' =+' '___').log; \
  $(2)/obj/sim $$run +period_ns=0.937 > $$log 2>&1; \
  if grep -q -E '^BENCH PASS$$' $$log && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then \
    echo "$(1) $(notdir $(2)) $$run: pass"; else echo "$(1) $(notdir $(2)) $$run: FAIL, see $$log"; failed=1; fi; \
done; test $$failed -eq 0
endef

.PHONY: unit unit-lane unit-angle unit-record bench-p2 bench-p2-bad lost-tlast lost-tlast-check lost-tlast-bad
unit: unit-lane unit-angle unit-record

# each partition at the package's size and at the other one, from a copy of the sizing package
OTHER_CELLS_PER_CYCLE = $(if $(filter 4,$(CELLS_PER_CYCLE)),2,4)

$(UNIT_DIR)/other/cfar_sizing.sv: rtl/cfar_sizing.sv
	@mkdir -p $(@D)
	$(call sizing_copy,$(OTHER_CELLS_PER_CYCLE),$@)

unit-lane: $(UNIT_DIR)/other/cfar_sizing.sv
	$(call unit_bench,cfar_lane_tb,$(UNIT_DIR)/lane_p$(CELLS_PER_CYCLE),$(cfar_lane_RTL) $(UNIT_MODELS) tb/cfar_lane_tb.sv,--timescale 1ns/1ps,$(LANE_UNIT_RUNS))
	$(call unit_bench,cfar_lane_tb,$(UNIT_DIR)/lane_p$(OTHER_CELLS_PER_CYCLE),$< $(filter-out rtl/cfar_sizing.sv,$(cfar_lane_RTL)) $(UNIT_MODELS) tb/cfar_lane_tb.sv,--timescale 1ns/1ps,$(LANE_UNIT_RUNS))

unit-angle: $(UNIT_DIR)/other/cfar_sizing.sv
	$(call unit_bench,cfar_angle_tb,$(UNIT_DIR)/angle_p$(CELLS_PER_CYCLE),$(cfar_angle_RTL) $(UNIT_MODELS) tb/cfar_angle_tb.sv,--timescale 1ns/1ps,$(ANGLE_UNIT_RUNS))
	$(call unit_bench,cfar_angle_tb,$(UNIT_DIR)/angle_p$(OTHER_CELLS_PER_CYCLE),$< $(filter-out rtl/cfar_sizing.sv,$(cfar_angle_RTL)) $(UNIT_MODELS) tb/cfar_angle_tb.sv,--timescale 1ns/1ps,$(ANGLE_UNIT_RUNS))

# the top-level bench with every level at two cells per cycle, from a copy of the sizing package
$(UNIT_DIR)/bench_p2/cfar_sizing.sv: rtl/cfar_sizing.sv
	@mkdir -p $(@D)
	$(call sizing_copy,2,$@)

BENCH_P2_WORKLOAD = $(UNIT_DIR)/bench_p2/run__test_workload.log
# the top-level bench's sources without the sizing package, which each build gives itself
TOP_BENCH_SOURCES = $(filter-out rtl/cfar_sizing.sv,$(sort $(cfar_top_RTL) $(cfar_lane_RTL) $(cfar_angle_RTL))) \
  $(UNIT_MODELS) tb/cfar_tb.sv

bench-p2: $(UNIT_DIR)/bench_p2/cfar_sizing.sv
	@rm -f $(BENCH_P2_WORKLOAD)
	$(call unit_bench,cfar_tb,$(UNIT_DIR)/bench_p2,$< $(TOP_BENCH_SOURCES),--timescale 1ns/1ps,$(BENCH_RUNS))
	@$(PYTHON) scripts/tile_period_check.py $(BENCH_P2_WORKLOAD)

# Three bad inputs on the workload log that bench-p2 left: a limit one cycle below its
# figure, the log without its figure line, and a figure that is not a number.
BENCH_P2_BAD = $(UNIT_DIR)/bench_p2_bad
tile_period_bad = out=$$($(PYTHON) scripts/tile_period_check.py $(1)); status=$$?; \
  echo "$$out"; [ $$status != 0 ] && echo "$$out" | grep -q $(2)

bench-p2-bad:
	@rm -rf $(BENCH_P2_BAD) && mkdir -p $(BENCH_P2_BAD)
	@figure=$$(sed -n 's/^FIGURE tile_cycles \([0-9][0-9]*\)$$/\1/p' $(BENCH_P2_WORKLOAD)); \
	test -n "$$figure" || { echo "bench-p2-bad: no figure in $(BENCH_P2_WORKLOAD), run make bench-p2 first"; exit 1; }; \
	$(call tile_period_bad,--limit $$((figure - 1)) $(BENCH_P2_WORKLOAD),"^FAIL  tile period at P = 2: $$figure cycles")
	@grep -v '^FIGURE tile_cycles' $(BENCH_P2_WORKLOAD) > $(BENCH_P2_BAD)/no_figure.log; \
	$(call tile_period_bad,$(BENCH_P2_BAD)/no_figure.log,"holds 0 'FIGURE tile_cycles' lines")
	@sed 's/^FIGURE tile_cycles .*/FIGURE tile_cycles 8,222/' $(BENCH_P2_WORKLOAD) > $(BENCH_P2_BAD)/unparsed.log; \
	$(call tile_period_bad,$(BENCH_P2_BAD)/unparsed.log,"^FAIL  unparsed figure line")
	@echo "bench-p2-bad: 3 of 3 bad inputs failed"

# The bench case lost_tlast (source tiles that lose the beat with tlast) on the top-level bench
# at both sizes, the case against its generator, and a bad case on the package's size: the
# same program with the expected records of the same source tiles sent with every tlast beat.
LOST_TLAST_DIR = $(UNIT_DIR)/lost_tlast

$(LOST_TLAST_DIR)/p2/cfar_sizing.sv: rtl/cfar_sizing.sv
	@mkdir -p $(@D)
	$(call sizing_copy,2,$@)

lost-tlast: $(LOST_TLAST_DIR)/p2/cfar_sizing.sv
	$(call unit_bench,cfar_tb,$(LOST_TLAST_DIR)/p$(CELLS_PER_CYCLE),rtl/cfar_sizing.sv $(TOP_BENCH_SOURCES),--timescale 1ns/1ps,"+test=lost_tlast")
	$(if $(filter 2,$(CELLS_PER_CYCLE)),,$(call unit_bench,cfar_tb,$(LOST_TLAST_DIR)/p2,$< $(TOP_BENCH_SOURCES),--timescale 1ns/1ps,"+test=lost_tlast"))

lost-tlast-check:
	@rm -rf $(LOST_TLAST_DIR)/fresh && mkdir -p $(LOST_TLAST_DIR)/fresh
	@$(PYTHON) tests/make_lost_tlast_case.py --out $(LOST_TLAST_DIR)/fresh > /dev/null
	@diff -r -q tests/cases/lost_tlast $(LOST_TLAST_DIR)/fresh/lost_tlast \
	  || { echo "lost-tlast-check: tests/cases/lost_tlast differs from its generator"; exit 1; }
	@echo "lost-tlast-check: tests/cases/lost_tlast equals its generator's output"

LOST_TLAST_SIM = $(LOST_TLAST_DIR)/p$(CELLS_PER_CYCLE)/obj/sim
lost-tlast-bad:
	@test -x $(LOST_TLAST_SIM) || { echo "lost-tlast-bad: no $(LOST_TLAST_SIM), run make lost-tlast first"; exit 1; }
	@rm -rf $(LOST_TLAST_DIR)/bad && mkdir -p $(LOST_TLAST_DIR)/bad
	@$(PYTHON) tests/make_lost_tlast_case.py --bad $(LOST_TLAST_DIR)/bad/case
	@case=$$(realpath --relative-to=tests/cases $(LOST_TLAST_DIR)/bad/case); \
	$(LOST_TLAST_SIM) +test=$$case +period_ns=0.937 > $(LOST_TLAST_DIR)/bad/bad.log 2>&1; \
	grep -q -E '^BENCH PASS$$' $(LOST_TLAST_DIR)/bad/bad.log || ! grep -q 'BENCH FAIL' $(LOST_TLAST_DIR)/bad/bad.log \
	  && { echo "lost-tlast-bad: the bad case did not fail, see $(LOST_TLAST_DIR)/bad/bad.log"; exit 1; }; \
	grep -m 1 'BENCH FAIL' $(LOST_TLAST_DIR)/bad/bad.log; echo "lost-tlast-bad: the bad case failed"

# the top's record FIFO and output buffer under back-pressure, a waiting sink and resets
RECORD_UNIT_RUNS = "+test=random +seed=1" "+test=random +seed=2" "+test=lazy" "+test=reset +seed=3"
RECORD_UNIT_RTL = rtl/top_record_fifo.sv rtl/record_ram.sv rtl/clock_gate.sv \
  rtl/models/fakeregfile_32x46.v rtl/models/ICGx1_ASAP7_75t_R.v

unit-record:
	$(call unit_bench,record_fifo_tb,$(UNIT_DIR)/record_fifo,$(RECORD_UNIT_RTL) tb/record_fifo_tb.sv,--timescale 1ns/1ps,$(RECORD_UNIT_RUNS))
