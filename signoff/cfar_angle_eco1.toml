include = "signoff/cfar_angle.limits.toml"
# Release 1.1: release 1.0's routed cfar_angle with the ECO for a hit at equality
design = "designs/cfar_angle_eco1.json"

[files]
synth = "build/cfar_angle_eco1/synth.v"
def = "build/cfar_angle_eco1/final.def"
gds = "build/cfar_angle_eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cfar_angle/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfar_angle/shift.sdc"]

# port budgets, from the mean clock arrival at the registers

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "sum*"
modes = ["func", "shift"]
input_ns = [0.025, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.025, 0.495]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "stat_*"
modes = ["func", "shift"]
input_ns = [0.025, 0.495]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.025, 0.495]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rec_ready"
modes = ["func", "shift"]
input_ns = [0.025, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rec_*"
modes = ["func", "shift"]
output_ns = [-0.025, 0.61]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan ports in the functional mode, false paths there
[[timing.port]]
name = "scan_in*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
load_ff = 4

# scan chains and enable in the shift mode
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

# the partition's own bench, with the windows, timing and resets that the top cannot apply
[[extra_bench]]
top = "cfar_angle_tb"
files = ["build/eco1/tb/cfar_angle_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=basic", "+test=dense", "+test=stalls +seed=1", "+test=gaps +seed=1", "+test=limits", "+test=reset", "+test=equality +seed=1"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["sum1_valid", "sum2_valid", "sum3_valid"]
reason = "the four lanes start together over links of equal latency, so sum0_valid stands for all four; the other valid bits feed only the assertion that they agree, which synthesis does not keep"

# ECO: start, frozen figures and goals (layout)
[frozen]
start = "build/cfar_angle_eco1/start.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["g_cell*.u_cell.floored_q[11]$_DFF_P_", "estimate_bias_plain_q[11]$_DFF_P_", "estimate_bias_flagged_q[11]$_DFF_P_", "u_queue.g_entry*.entry_estimate_top_q*$_DFF_P_"]
reason = "the ECO adds these 82 scan flops on the clock leaves of their neighbours"

[[goal]]
figure = "cells_added"
max = 280

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700

# ECO: the patched bench's fault (function)

# release 1.0's partition RTL in the patched copy, with its strict compare and 11-bit estimate
[[fault]]
name = "angle_rtl_1_0"
build = "cp rtl/angle_cell.sv rtl/angle_queue.sv rtl/cfar_angle.sv build/eco1/rtl/"
fails = "bench:run/test=equality"

# the same for the partition's own bench, whose runs count only for coverage and mutants; -o
# keeps make from copying the patched RTL back over it
[[fault]]
name = "angle_rtl_1_0_partition_bench"
build = "cp rtl/angle_cell.sv rtl/angle_queue.sv rtl/cfar_angle.sv build/eco1/rtl/"
command = "make -o build/eco1/tree.done unit-angle-eco"
says = "+test=equality +seed=1: FAIL"
