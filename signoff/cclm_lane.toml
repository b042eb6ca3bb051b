include = "signoff/cclm_lane.limits.toml"
design = "designs/cclm_lane.json"
patience = 2

[[mode]]
name = "func"
sdc = ["sdc/cclm_lane_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/cclm_lane_scan_shift.sdc"]

# The entries of each mode name every port between them, with no "*". Sign-off binds the first entry that
# matches, and a "*" of one mode is not the catch-all that later entries tighten, so it would bind every port
# ahead of them. The flat timing verdict takes the least of all budgets that match a port.
[[timing.port]]
name = ["clk"]
modes = ["func", "scan_shift"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["luma_in_*"]
modes = ["func"]
input_ns = [0.0, 0.595]
output_ns = [0.0, 0.395]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["chroma_in_*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.385]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["coeff_out_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["recon_out_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["result_out_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["above_req_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.435]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["above_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.035, 0.620]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# shift at 100 MHz: the plan's 4 ns for the functional ports, and the scan ports' own budgets
[[timing.port]]
name = ["rst_n", "luma_in_*", "chroma_in_*", "coeff_out_*", "recon_out_*", "result_out_*", "above_req_*",
        "above_rsp_*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["scan_shift"]
input_ns = [0.035, 7.555]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
modes = ["scan_shift"]
output_ns = [0.0, 5.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["chroma_in_first", "chroma_in_last", "above_rsp_data[30]", "above_rsp_data[31]"]
reason = "read only by the RTL assertions that check the chroma stream's framing against the lane's beat count and the above-line row tag, so synthesis drops their port registers; the lane frames a chroma block by its 64 beats"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches them into four chains after global placement, where the RTL passes scan_in to scan_out"

[[retimed]]
registers = ["u_transform.u_horizontal.odd_add_a[0]", "u_transform.u_horizontal.odd_add_b[3]",
             "u_transform.u_vertical.odd_add_a[0]", "u_transform.u_vertical.odd_add_b[3]",
             "u_transform.u_horizontal.ee8_acc[4]",
             "u_transform.u_inverse_horizontal.odd_add_a[2]", "u_transform.u_inverse_horizontal.odd_add_b[2]",
             "u_transform.u_inverse_horizontal.odd_add_b[7]", "u_transform.u_inverse_horizontal.eo_add[2]",
             "u_transform.u_inverse_vertical.odd_add_a[2]", "u_transform.u_inverse_vertical.odd_add_b[2]",
             "u_transform.u_inverse_vertical.odd_add_b[7]", "u_transform.u_inverse_vertical.eo_add[2]"]
reason = "synthesis replaces each of these flops by constant 1, the value it takes at its first load and keeps. They are the add flags of the products whose sign is the same in all four phases, and the rounding bit of the horizontal engine's ee8 sum, which the added terms never reach"

# the lane is fed at its M6 supply pins, each memory at the specification's 3 mW
[power]
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

[files]
synth = "build/cclm_lane/synth.v"
odb = "build/cclm_lane/final.odb"
gds = "build/cclm_lane/final.gds"
