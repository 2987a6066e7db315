# Antenna front end: sign-off configuration
include = "signoff/pdcch_fe.limits.toml"
design = "designs/pdcch_fe.json"

[files]
synth = "build/pdcch_fe/1_synth.v"
odb = "build/pdcch_fe/6_final.odb"
gds = "build/pdcch_fe/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pdcch_fe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pdcch_fe_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Port budgets split from the flat paths (PDCCH pre-screener timing, section
# Partition budgets)
[[timing.port]]
name = "re_*"
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

[[timing.port]]
name = "thru_in_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "thru_out_*"
modes = ["func"]
input_ns = [0.0, 0.20]
output_ns = [0.0, 0.20]

[[timing.port]]
name = ["rst_n", "slot_start", "slot_next", "slot_hold", "slot_active", "intake_close", "cfg_*", "rd_enable", "rd_addr", "rd_lane", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["intake_done", "coreset_done", "rd_data", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, and the RTL ties scan_out low"

[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram_256x64 = 0.2     # Liberty gives at least 2.82 mW a macro, so each counts 3 mW or more
