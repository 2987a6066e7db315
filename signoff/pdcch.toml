# Top level: sign-off configuration
include = "signoff/pdcch.limits.toml"
design = "designs/pdcch.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/pdcch/1_synth.v"
odb = "build/pdcch/6_final.odb"
gds = "build/pdcch/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pdcch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pdcch_shift.sdc"]

# Macros
# The SRAMs stand inside the front ends and the scorer.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "pdcch_fe"
lef = "build/pdcch_fe/pdcch_fe.lef"
gds = "build/pdcch_fe/6_final.gds"
lib = { slow = "build/pdcch_fe/pdcch_fe_slow.lib", typical = "build/pdcch_fe/pdcch_fe_typical.lib", fast = "build/pdcch_fe/pdcch_fe_fast.lib" }

[[macro]]
name = "pdcch_scorer"
lef = "build/pdcch_scorer/pdcch_scorer.lef"
gds = "build/pdcch_scorer/6_final.gds"
lib = { slow = "build/pdcch_scorer/pdcch_scorer_slow.lib", typical = "build/pdcch_scorer/pdcch_scorer_typical.lib", fast = "build/pdcch_scorer/pdcch_scorer_fast.lib" }

# Port budgets beyond the specification's interfaces (PDCCH pre-screener
# timing, section Top-level ports)
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.20]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.20]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous at the pin, sampled by the two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["axi_rst_n"]
modes = ["func"]
reason = "asynchronous at the pin, sampled by the two-flop synchronizer on axi_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops take their scan inputs, and the chains, not the resets, load every flop"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, and the RTL ties scan_out low"

[power]
mode = "func"
workload = "test=workload"

# Bump centres on M9 from the flow's array (50 um pitch from 23, 11), VDD in
# the even columns and VSS in the odd ones. To be checked against the top's
# grid once it is built.
sources.VDD = [
  ["M9", 23.0, 11.0],
  ["M9", 23.0, 61.0],
  ["M9", 23.0, 111.0],
  ["M9", 23.0, 161.0],
  ["M9", 123.0, 11.0],
  ["M9", 123.0, 61.0],
  ["M9", 123.0, 111.0],
  ["M9", 123.0, 161.0],
  ["M9", 223.0, 11.0],
  ["M9", 223.0, 61.0],
  ["M9", 223.0, 111.0],
  ["M9", 223.0, 161.0],
  ["M9", 323.0, 11.0],
  ["M9", 323.0, 61.0],
  ["M9", 323.0, 111.0],
  ["M9", 323.0, 161.0],
]
sources.VSS = [
  ["M9", 73.0, 11.0],
  ["M9", 73.0, 61.0],
  ["M9", 73.0, 111.0],
  ["M9", 73.0, 161.0],
  ["M9", 173.0, 11.0],
  ["M9", 173.0, 61.0],
  ["M9", 173.0, 111.0],
  ["M9", 173.0, 161.0],
  ["M9", 273.0, 11.0],
  ["M9", 273.0, 61.0],
  ["M9", 273.0, 111.0],
  ["M9", 273.0, 161.0],
]
