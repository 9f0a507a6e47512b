include = "signoff/cfar_angle_eco2.limits.toml"
# release 1.4: release 1.3's routed cfar_angle with the summary's overflow bit as a metal-only ECO
design = "designs/cfar_angle_eco2.json"

[files]
synth = "build/cfar_angle_eco2/synth.v"
def = "build/cfar_angle_eco2/final.def"
gds = "build/cfar_angle_eco2/final.gds"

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
files = ["build/eco2/tb/cfar_angle_tb.sv"]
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

# Release 1.3's angle_queue, whose summary keeps bit 40 at 0, must fail the patched top-level
# bench. It fails the dense and stall runs named here, and misframe and mixed as well.
[[fault]]
name = "angle_queue_1_3_dense"
build = "cp rtl/angle_queue.sv build/eco2/rtl/"
fails = "bench:run/test=dense,seed=1"

[[fault]]
name = "angle_queue_1_3_stall"
build = "cp rtl/angle_queue.sv build/eco2/rtl/"
fails = "bench:run/test=stall"

# The partition bench fails too, in every run with a drop. -o keeps make from copying the
# patched RTL back over the fault.
[[fault]]
name = "angle_queue_1_3_partition_bench"
build = "cp rtl/angle_queue.sv build/eco2/rtl/"
command = "make -o build/eco2/tree.done unit-angle-eco2"
says = "+test=dense: FAIL"

# ECO: start, frozen figures and goals (layout)
# The start is release 1.3's final DEF, checked by checksum before the ECO reads it.
[frozen]
start = "build/cfar_angle/final.def"
keep = ["ports", "netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_g05_dff_1", "spare_g05_inv_1", "spare_g05_aoi22_1", "spare_g05_oai22_1", "spare_g05_nand2_1", "u_queue._4865_"]
reason = "the ECO connects five spares of group g05, in their places, as the overflow register and the record register's hold term, and moves u_queue._4865_'s C1 and C2 (rec_data[40]'s select) onto two of them"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
