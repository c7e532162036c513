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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, and both writable fields (CTRL bit 0, ERRORS bits 1:0) sit in byte 0, so the address's byte bits, the upper strobes and the upper write data are not read (interface specification, section Registers)"

# Crossings, as the specification gives them (section Clock-domain crossings).
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.first_stage"]
modes = ["func"]
reason = "the core reset pin enters through a two-stage synchroniser on clk, which synchronises assertion and release"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.u_sync.first_stage"]
modes = ["func"]
reason = "the APB reset pin enters through a two-stage synchroniser on apb_pclk, which synchronises assertion and release"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.u_sync.sync_out"]
modes = ["func"]
reason = "the synchronised APB reset reaches the clk side only through u_regs.u_register_reset_sync, which gates the snapshot handshake's restart"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_intake_enable", "u_regs.request", "u_regs.request_taken"]
reason = "the intake enable is a static level, and the snapshot request and its acknowledge are toggles, each through a two-stage synchroniser into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_status", "u_regs.snapshot_errors", "u_regs.snapshot_tiles", "u_regs.snapshot_dropped"]
reason = "the snapshot is loaded with the request toggle and held until the acknowledge returns; the register side captures it on the toggle out of u_regs.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.errors_to_clear"]
reason = "written with the capture and held until the next one; the core side reads it only on load, which follows the acknowledge out of u_regs.u_acknowledge_sync"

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
