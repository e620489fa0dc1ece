# Beaminster-ROB top, the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own cells: twice the estimate of 14,000
cells = 28000

[limits]
# 3% at 1.25 times the workload is 2.4% at the workload, shared 0.4% partition and 2.0% top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "test_clk"
modes = ["shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# NTT ingress, west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# basis-extension egress, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AHB-Lite, north edge
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every other port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained rate of 16 residues per cycle each way, and release latency
[[goal]]
figure = "bench_ingress_residues_per_cycle"
min = 15.9

[[goal]]
figure = "bench_egress_residues_per_cycle"
min = 15.9

[[goal]]
figure = "bench_release_latency_cycles"
max = 20

# outline fixed at RTL freeze: 301.968 x 251.64 um, 1.2:1
[[goal]]
figure = "die_area_um2"
min = 75987.0
max = 75988.0
