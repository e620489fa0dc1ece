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
# Benches
# ==========================================================================

# The partition inside rob_top, with the top's twelve runs. It never fills
# the ingress buffer, because the top starts BIST only when idle, so the
# partition's own bench is the one in designs/rob_partition.json.
[[extra_bench]]
top      = "rob_tb"
files    = ["rtl/common/rob_pkg.sv",
            "rtl/common/clock_gate.sv",
            "rtl/common/clock_mux.sv",
            "rtl/common/synchronizer.sv",
            "rtl/common/reset_sync.sv",
            "rtl/partition/partition_ingress_buffer.sv",
            "rtl/partition/partition_write_rotator.sv",
            "rtl/partition/bank_ram.sv",
            "rtl/partition/partition_read_sequencer.sv",
            "rtl/partition/partition_read_rotator.sv",
            "rtl/partition/partition_egress_buffer.sv",
            "rtl/partition/partition_bist.sv",
            "rtl/partition/rob_partition.sv",
            "rtl/top/ingress_port.sv",
            "rtl/top/table_ram.sv",
            "rtl/top/ingress_lookup.sv",
            "rtl/top/ingress_distribute.sv",
            "rtl/top/scoreboard.sv",
            "rtl/top/egress_merge.sv",
            "rtl/top/egress_fifo.sv",
            "rtl/top/egress_port.sv",
            "rtl/top/ahb_slave.sv",
            "rtl/top/ahb_bridge.sv",
            "rtl/top/core_registers.sv",
            "rtl/top/bist_control.sv",
            "rtl/top/test_clocking.sv",
            "rtl/top/rob_top.sv",
            "rtl/macros/fakeregfile_128x64.v",
            "rtl/macros/fakeram7_256x32.v",
            "rtl/macros/fakeram_256x64.v",
            "tb/rob_tb.sv"]
inc      = ["rtl/macros"]
plusargs = ["+test=workload",
            "+test=backpressure",
            "+test=mixed",
            "+test=slots",
            "+test=tables",
            "+test=reset_core",
            "+test=reset_fabric",
            "+test=reset_random",
            "+test=bist",
            "+test=bist_fault +macro_fault=partition0.*gen_bank5:33:1:40,partition1.*gen_bank2:0:0:0,partition2.*gen_bank7:63:1,partition3.*gen_bank0:62:0:127,descriptor:31:1:255,descriptor:4:0:17",
            "+test=registers +macro_fault=gen_bank:9:1:112,descriptor:5:0:100,schedule:50:1:200",
            "+test=test_mode +macro_fault=gen_bank:62:0:127,schedule:40:0:250,schedule:3:1:251"]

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
