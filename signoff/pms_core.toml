include = "signoff/pms_core.limits.toml"
design = "designs/pms_core.json"
# the timing audit of a level this large runs past the default time-out on a busy machine
patience = 3

[files]
synth = "build/pms_core/synth.v"
def = "build/pms_core/6_final.def"
gds = "build/pms_core/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pms_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pms_core_shift.sdc"]

# port budgets, derived in the timing budgets
[[timing.port]]
name = ["bearer_valid", "bearer_line", "bearer_data"]
modes = ["func"]
input_ns = [0.0, 0.378]

[[timing.port]]
name = "bearer_ready"
modes = ["func"]
output_ns = [0.0, 0.353]

[[timing.port]]
name = ["cmd_valid", "cmd_last", "cmd_data"]
modes = ["func"]
input_ns = [0.0, 0.413]

[[timing.port]]
name = "cmd_ready"
modes = ["func"]
output_ns = [0.0, 0.388]

[[timing.port]]
name = "xreq_valid"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["xreq_write", "xreq_addr", "xreq_wdata"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "xreq_credit"
modes = ["func"]
input_ns = [0.025, 0.265]

[[timing.port]]
name = "xrsp_*"
modes = ["func"]
input_ns = [0.025, 0.24]

[[timing.port]]
name = ["rst", "strobe"]
modes = ["func"]
input_ns = [0.025, 0.38]

[[timing.port]]
name = ["cfg_last_tone", "cfg_pilot_seq", "stat_addr"]
modes = ["func"]
input_ns = [0.025, 0.385]

[[timing.port]]
name = "stat_data"
modes = ["func"]
output_ns = [0.0, 0.39]

[[timing.port]]
name = ["cfg_busy", "event_pulse"]
modes = ["func"]
output_ns = [0.0, 0.415]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# neighbours in the top
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the request valid registers take their clock one leaf buffer ahead of the tree, so that the valid reaches
# its pin within the 136.6 ps inside share (Mweelrea-PMS timing budgets, Framer core)
[[timing.offset]]
name = ["g_xbar*.u_xbar.xreq_valid*"]
reason = "clocked one leaf buffer early for the xreq_valid output budget; their inputs keep over 160 ps of slack"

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
