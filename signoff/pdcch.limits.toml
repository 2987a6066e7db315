# Top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 26000                      # twice the top's own estimate of 13,000

[limits]
ir_drop_pct = 2.0                  # top's share of the 3% per rail; partitions take 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["re0_*", "re1_*", "re2_*", "re3_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "slot_strobe"
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[goal]]
figure = "bench_gather_latency_cycles"     # CCE address issue to statistic at the scorer port
max = 11

[[goal]]
figure = "bench_gather_cycles_per_100_cce" # one CCE every two cycles
max = 200

[[goal]]
figure = "bench_re_cycles_per_100_reg"     # one REG per cycle per antenna
max = 100

[[goal]]
figure = "die_area_um2"                    # outline: partitions at 54% and 52% starting utilization, the top's spine, channels and the 5% strip
max = 100000
