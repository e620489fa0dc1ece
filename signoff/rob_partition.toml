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

[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "landed_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "release_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "out_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "drained_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "bist_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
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
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "in_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 8.1]
output_ns = [0.0, 8.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "landed_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 8.1]
output_ns = [0.0, 8.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "release_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 8.1]
output_ns = [0.0, 8.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "out_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 8.1]
output_ns = [0.0, 8.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "drained_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 8.1]
output_ns = [0.0, 8.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "bist_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 8.1]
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
input_ns  = [0.0, 8.1]
output_ns = [0.0, 8.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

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
reason = "scan flops are swapped in after floorplan and stitched after placement"
