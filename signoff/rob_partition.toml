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
