include = "signoff/dwt.limits.toml"
design = "design.json"
patience = 6

[vars]
# the flow variant judged: base, or eco after make eco
variant = "base"

[files]
synth = "build/flow/base/results/asap7/dwt/base/1_2_yosys.v"
odb = "build/flow/$variant/results/asap7/dwt/$variant/6_final.odb"
gds = "build/flow/$variant/results/asap7/dwt/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dwt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwt_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after it; the RTL has the scan ports with outputs tied low, and scan_en and scan_mode stay low in functional operation"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "protection attributes are not used by this slave; the port is kept for APB4 compliance"

# ports that the locked budgets leave out: scan in both modes, the functional ports at the
# shift rate, and the clock and reset pins, which take only a driver
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l1_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l23_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
