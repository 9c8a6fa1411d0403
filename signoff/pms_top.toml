include = "signoff/pms_top.limits.toml"
design = "designs/pms_top.json"
# the timing audit of a level this large runs past the default time-out on a busy machine
patience = 3

[files]
synth = "build/pms_top/synth.v"
def = "build/pms_top/6_final.def"
gds = "build/pms_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pms_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pms_top_shift.sdc"]

# the project's own budgets while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# chip neighbours
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# hardened partitions, one timing view for each corner
[[macro]]
name = "pms_core"
lef = "build/pms_core/pms_core.lef"
gds = "build/pms_core/6_final.gds"
lib = { slow = "build/pms_core/pms_core_SS.lib", typical = "build/pms_core/pms_core_TT.lib", fast = "build/pms_core/pms_core_FF.lib" }

[[macro]]
name = "pms_bank"
lef = "build/pms_bank/pms_bank.lef"
gds = "build/pms_bank/6_final.gds"
lib = { slow = "build/pms_bank/pms_bank_SS.lib", typical = "build/pms_bank/pms_bank_TT.lib", fast = "build/pms_bank/pms_bank_FF.lib" }

# SRAMs inside the partitions, with models that overwrite on write
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the clk reset pin reaches only its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the pclk reset pin reaches only its two-flop synchronizer"

# scan inputs in mode func
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in", "u_core.scan_in"]
modes = ["func"]
reason = "mode func cuts the scan ports, and with scan_en low no flip-flop inside the partitions selects its scan input"

# APB bridge and register file
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req"]
reason = "the bridge's four-phase request enters clk through the register file's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.ack", "u_regfile.clk_ready", "u_regfile.irq"]
reason = "the acknowledge, the clk domain's ready state and the interrupt level enter pclk through the bridge's two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata"]
reason = "the request fields are held from the rise of req until the next request, and clk reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.ack_rdata", "u_regfile.ack_error"]
reason = "the read word and error are held with ack until req falls, and pclk takes them only with the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "byte address bits 1:0 select no register, and no writable field lies above bit 15, so write data bits 31:16 are not stored (interface, APB registers)"
