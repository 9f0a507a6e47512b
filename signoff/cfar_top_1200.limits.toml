# Engine top level, 1.2 GHz grade: the specification's limits at 833 ps, on the same outline and I/O delays.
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
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# cube stream from the adjacent memory fabric, whose delay does not shrink with the period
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

# the released outline, which the grade keeps
[[goal]]
figure = "die_area_um2"
max = 99100

# release 1.2's top goal of 208 mW at 937 ps at the same energy per cycle: the 109.5 mW
# of fixed macro figures (four lanes and the record FIFO) stays, and the other 98.5 mW
# scale by 937/833
[[goal]]
figure = "power_mw"
max = 220.3
