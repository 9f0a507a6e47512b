include = "signoff/cfar_lane.limits.toml"
# release 1.3: the lane laid out again with spare cells, on release 1.1's function
design = "designs/cfar_lane.json"

[files]
synth = "build/cfar_lane/synth.v"
def = "build/cfar_lane/final.def"
gds = "build/cfar_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cfar_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfar_lane/shift.sdc"]

# port budgets, from the mean clock arrival at the registers

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "wr_*"
modes = ["func", "shift"]
input_ns = [0.025, 0.635]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.025, 0.635]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ctl_start"
modes = ["func", "shift"]
input_ns = [0.025, 0.635]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.025, 0.635]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ctl_done"
modes = ["func", "shift"]
output_ns = [-0.025, 0.51]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sum_*"
modes = ["func", "shift"]
output_ns = [-0.025, 0.39]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ft_in_*"
modes = ["func", "shift"]
input_ns = [0.025, 0.535]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ft_out_*"
modes = ["func", "shift"]
output_ns = [-0.025, 0.355]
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

# release 1.2: power with every macro clock gated by its access enable, from release 1.1's
# 70.4 mW less the derived 25.5 mW, with 2.1 mW for the new tree and repairs
[[goal]]
figure = "power_mw"
max = 47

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
top = "cfar_lane_tb"
files = ["tb/cfar_lane_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement"
