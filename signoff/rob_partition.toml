# ==========================================================================
# rob_partition.toml
# Sign-off configuration of the hardened partition
# ==========================================================================

include = "signoff/rob_partition.limits.toml"
design = "designs/rob_partition.json"
patience = 4

[files]
synth = "build/rob_partition/1_synth.v"
odb   = "build/rob_partition/final.odb"
gds   = "build/rob_partition/final.gds"

# ==========================================================================
# Port budgets
# ==========================================================================

# Every input but the scan inputs is launched by a register of the top, so
# it cannot change before the top's fastest clock-to-output, 0.03 ns after
# the mean clock arrival. The scan inputs come from the chip's pins.

[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.03, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "landed_*"
modes     = ["func"]
input_ns  = [0.03, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "release_*"
modes     = ["func"]
input_ns  = [0.03, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "out_*"
modes     = ["func"]
input_ns  = [0.03, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "drained_*"
modes     = ["func"]
input_ns  = [0.03, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "bist_*"
modes     = ["func"]
input_ns  = [0.03, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.03, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "in_*"
modes     = ["shift", "capture"]
input_ns  = [0.03, 8.1]
output_ns = [0.0, 8.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "landed_*"
modes     = ["shift", "capture"]
input_ns  = [0.03, 8.1]
output_ns = [0.0, 8.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "release_*"
modes     = ["shift", "capture"]
input_ns  = [0.03, 8.1]
output_ns = [0.0, 8.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "out_*"
modes     = ["shift", "capture"]
input_ns  = [0.03, 8.1]
output_ns = [0.0, 8.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "drained_*"
modes     = ["shift", "capture"]
input_ns  = [0.03, 8.1]
output_ns = [0.0, 8.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "bist_*"
modes     = ["shift", "capture"]
input_ns  = [0.03, 8.1]
output_ns = [0.0, 8.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "scan_in*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 8.1]
output_ns = [0.0, 8.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "scan_out*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 8.1]
output_ns = [0.0, 8.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "rst_n"
modes     = ["shift", "capture"]
input_ns  = [0.03, 8.1]
output_ns = [0.0, 8.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ==========================================================================
# Partition benches
# ==========================================================================

# The partition's own bench reaches its ingress buffer and credit stall,
# which rob_top never uses outside BIST
[[extra_bench]]
top      = "partition_tb"
files    = ["rtl/common/rob_pkg.sv",
            "rtl/common/clock_gate.sv",
            "rtl/partition/partition_ingress_buffer.sv",
            "rtl/partition/partition_write_rotator.sv",
            "rtl/partition/bank_ram.sv",
            "rtl/partition/partition_read_sequencer.sv",
            "rtl/partition/partition_read_rotator.sv",
            "rtl/partition/partition_egress_buffer.sv",
            "rtl/partition/partition_bist.sv",
            "rtl/partition/rob_partition.sv",
            "rtl/macros/fakeregfile_128x64.v",
            "tb/partition_tb.sv"]
plusargs = ["+test=traffic", "+test=bist", "+test=reset"]

# The same bench on a register file model with a stuck read bit, for the
# BIST fail bits
[[extra_bench]]
top      = "partition_tb"
files    = ["rtl/common/rob_pkg.sv",
            "rtl/common/clock_gate.sv",
            "rtl/partition/partition_ingress_buffer.sv",
            "rtl/partition/partition_write_rotator.sv",
            "rtl/partition/bank_ram.sv",
            "rtl/partition/partition_read_sequencer.sv",
            "rtl/partition/partition_read_rotator.sv",
            "rtl/partition/partition_egress_buffer.sv",
            "rtl/partition/partition_bist.sv",
            "rtl/partition/rob_partition.sv",
            "tb/faulty/fakeregfile_128x64.v",
            "tb/partition_tb.sv"]
plusargs = ["+test=bist_fault"]

# ==========================================================================
# Macros
# ==========================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rob_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rob_partition.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/rob_partition.sdc"]

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the twelve segments are stitched after placement, so scan_in is read and scan_out driven only in the layout"

# ==========================================================================
# Power
# ==========================================================================

# The banks' Liberty view gives 6.7 mW for the eight at the workload
# (runs/signoff_partition_2.rst), 0.84 mW each, against the estimate of
# 1.5 mW a bank that the drop must carry. The difference is added.
[power]
macro_mw.fakeregfile_128x64 = 0.66
