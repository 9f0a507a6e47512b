include = "signoff/cfar_top_eco2.limits.toml"
# release 1.4: release 1.3's top on the cfar_angle with the summary's overflow bit
design = "designs/cfar_top_eco2.json"
patience = 4

[files]
synth = "build/cfar_top_eco2/synth.v"
def = "build/cfar_top_eco2/final.def"
gds = "build/cfar_top_eco2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cfar_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfar_top/shift.sdc"]

# port budgets beyond the specification's, from the mean clock arrival at the registers

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

# asynchronous, bounded by its maximum delay
[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

# stream ports in the shift mode, with their functional budgets
[[timing.port]]
name = "s_axis_cube_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_axis_det_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan chains, false paths in the functional mode, and the enable
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.0]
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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous reset input reaches only the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift the reset input is a plain data input of the synchronizer's first scan flop"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement"

[[allow]]
what = "constant_output"
names = ["m_axis_det_tdata[46]", "m_axis_det_tdata[47]", "m_axis_det_tdata[48]", "m_axis_det_tdata[49]", "m_axis_det_tdata[50]", "m_axis_det_tdata[51]", "m_axis_det_tdata[52]", "m_axis_det_tdata[53]", "m_axis_det_tdata[54]", "m_axis_det_tdata[55]", "m_axis_det_tdata[56]", "m_axis_det_tdata[57]", "m_axis_det_tdata[58]", "m_axis_det_tdata[59]", "m_axis_det_tdata[60]", "m_axis_det_tdata[61]", "m_axis_det_tdata[62]", "m_axis_det_tdata[63]"]
reason = "a record fills bits 45:0 of the 64-bit stream and the interface fixes bits 63:46 at zero"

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

# layout: frozen and goals follow
