include = "signoff/cfar_angle.limits.toml"
# release 1.3: release 1.1's function laid out from the sources, with spare cells
design = "designs/cfar_angle.json"

[files]
synth = "build/cfar_angle/synth.v"
def = "build/cfar_angle/final.def"
gds = "build/cfar_angle/final.gds"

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
files = ["tb/cfar_angle_tb.sv"]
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

# release 1.0's strict compare must fail the top-level bench's run at equality and the
# partition bench's
[[fault]]
patch = "tests/faults/angle_strict_compare.patch"
fails = "bench:run/test=equality"

[[fault]]
name = "angle_strict_compare_partition_bench"
patch = "tests/faults/angle_strict_compare.patch"
command = "make unit-angle"
says = "+test=equality +seed=1: FAIL"
