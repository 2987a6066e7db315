# Scorer: sign-off configuration
include = "signoff/pdcch_scorer.limits.toml"
design = "designs/pdcch_scorer.json"

[files]
synth = "build/pdcch_scorer/1_synth.v"
odb = "build/pdcch_scorer/6_final.odb"
gds = "build/pdcch_scorer/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pdcch_scorer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pdcch_scorer_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Port budgets split from the flat paths (PDCCH pre-screener timing, section
# Partition budgets)
[[timing.port]]
name = ["rst_n", "stat_*", "pass_start", "pass_coreset", "slot_start", "slot_close", "cfg_*", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["bank_free", "slot_done", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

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
