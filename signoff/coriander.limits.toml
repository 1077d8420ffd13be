# Coriander-VP, the specification's targets for the one level, coriander.
# Corners are the kit's defaults: SS (0.63 V, 100 C) for setup, FF for hold, TT for power.

kind = "block"
kit = "asap7"

# ceiling: twice the planned 80,000 placed instances
cells = 160000

[limits]
# 3% of the supply at 1.25 times the full-rate workload's power. Static drop is
# linear in the load current, so this is 3 / 1.25 = 2.4% at the workload's own power.
ir_drop_pct = 2.4

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2

[routing]
# signals on M1 to M7, power on M8 and M9
top_layer = "M7"
top_supply_layer = "M9"

# clocks: core 1.1 GHz, scan shift at 100 MHz on the core clock,
# register port 100 MHz and TCK 50 MHz, both asynchronous to the core

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

# port budgets: external delays of the neighbours

[[timing.port]]
name = ["ren_*", "prd_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lsu_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rob_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The TAP's 8 ns is 40% of the 50 MHz TCK. While the chains shift, the tester
# drives TCK at 10 ns with the core clock, and the TAP keeps the same share.
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput, for loads in different banks, from the workload run
[[goal]]
figure = "bench_predictions_per_cycle"
min = 2.0

[[goal]]
figure = "bench_verifications_per_cycle"
min = 2.0

[[goal]]
figure = "bench_updates_per_cycle"
min = 2.0

# latency: the largest seen over all runs
[[goal]]
figure = "bench_max_prediction_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_squash_latency_cycles"
max = 4

# memory BIST of all 28 macros at once
[[goal]]
figure = "bench_max_mbist_cycles"
max = 2000

# outline: the 5:1 strip at 63% utilization, fixed at RTL freeze
# (core 400.95 x 80.19 um, die 405.27 x 84.51 um)
[[goal]]
figure = "die_area_um2"
max = 34250
