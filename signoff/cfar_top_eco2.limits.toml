# Engine top level with the ECO'd angle partition of release 1.4: the specification's limits, equal to the top's.
kind = "block"
kit = "asap7"
cells = 22000                  # twice the top logic estimate of 11,000; the partitions are hardened blocks

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% static drop; each partition holds 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# cube stream from the adjacent memory fabric
[[timing.port]]
name = "s_axis_cube_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# detection records to the DSP cluster across the channel
[[timing.port]]
name = "m_axis_det_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# sustained tile period of the workload run, from its line 'FIGURE tile_cycles N'
[[goal]]
figure = "bench_tile_cycles"
max = 6400

# outline from the 52% partition utilization, one point of tolerance: with the cell and
# macro areas of the first signed-off layouts (lane 8,737 um2, angle 5,344 um2), every
# partition at 51% or more, 12 um channels, 6 um end strips and the 12 um north strip
[[goal]]
figure = "die_area_um2"
max = 99100
