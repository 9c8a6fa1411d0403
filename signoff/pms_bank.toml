include = "signoff/pms_bank.limits.toml"
design = "designs/pms_bank.json"

[files]
synth = "build/pms_bank/synth.v"
def = "build/pms_bank/6_final.def"
gds = "build/pms_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pms_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pms_bank_shift.sdc"]

# port budgets, derived in the timing budgets
[[timing.port]]
name = ["treq_valid", "treq_write", "treq_addr", "treq_wdata", "treq_tag"]
modes = ["func"]
input_ns = [0.025, 0.4]

[[timing.port]]
name = ["rst", "strobe", "cfg_last_tone"]
modes = ["func"]
input_ns = [0.025, 0.38]

[[timing.port]]
name = ["treq_credit", "trsp_*", "map_*"]
modes = ["func"]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["treq_valid", "treq_write", "treq_addr", "treq_wdata", "treq_tag", "rst", "strobe", "cfg_last_tone"]
modes = ["shift"]
input_ns = [0.025, 4.0]

[[timing.port]]
name = ["scan_out", "treq_credit", "trsp_*", "map_*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# neighbours in the top
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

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


# scan interface
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer for test_mode to bypass; the port keeps every partition's scan interface alike, and the top's reset bypass already acts on the reset it sends"
