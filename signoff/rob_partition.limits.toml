# Beaminster-ROB partition, the specification's limits
kind = "block"
kit = "asap7"

# planned size: twice the estimate of 22,000 instances
cells = 44000

[limits]
# 3% at 1.25 times the workload is 2.4% at the workload, shared 0.4% partition and 2.0% top
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline fixed at RTL freeze: 111.51 x 111.51 um, 55.2% utilization
[[goal]]
figure = "die_area_um2"
min = 12434.0
max = 12435.0
