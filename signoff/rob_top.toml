# ==========================================================================
# rob_top.toml
# Sign-off configuration of the top level
# ==========================================================================

include = "signoff/rob_top.limits.toml"
design = "design.json"
patience = 6

[vars]
partition_views = "build/rob_partition"

[files]
synth = "build/rob_top/1_synth.v"
odb   = "build/rob_top/final.odb"
gds   = "build/rob_top/final.gds"

# ==========================================================================
# Port budgets in test modes
# ==========================================================================

[[timing.port]]
name      = "in_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "out_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "h*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# The tester changes scan_in 2.5 ns after its phase's rising edge and
# strobes scan_out in the last 2.5 ns before the next rising edge of
# shift_clk0
[[timing.port]]
name      = "scan_*"
modes     = ["shift", "capture"]
input_ns  = [2.5, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*_rst_n"
modes     = ["shift", "capture"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ==========================================================================
# Benches
# ==========================================================================

# Table access in test mode, kept out of design.json, whose bench holds the
# twelve runs that the sign-off command allows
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
plusargs = ["+test=test_mode_tables"]

# ==========================================================================
# Macros
# ==========================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# The hand-off views of the routed partition; CI points the early run at
# the placed partition's views instead.
[[macro]]
name = "rob_partition"
lef  = "$partition_views/rob_partition.lef"
gds  = "build/rob_partition/final.gds"
lib  = { slow = "$partition_views/rob_partition_slow.lib", fast = "$partition_views/rob_partition_fast.lib", typical = "$partition_views/rob_partition_typical.lib" }

# ==========================================================================
# Power
# ==========================================================================

# The bumps stand at 50 um for each rail, where the rail's M9 and M8 straps
# cross (flow/config/rob_top.tcl). Each feeds its M9 strap at five points
# over the 16 um of a pad. The tables' estimate of 2 mW each is added in
# full to their Liberty power, which can only raise the drop.
[power]
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram_256x64  = 2.0
sources.VDD = [
  ["M9", 38.58, 30.58], ["M9", 38.58, 34.58], ["M9", 38.58, 38.58], ["M9", 38.58, 42.58], ["M9", 38.58, 46.58],
  ["M9", 88.58, 30.58], ["M9", 88.58, 34.58], ["M9", 88.58, 38.58], ["M9", 88.58, 42.58], ["M9", 88.58, 46.58],
  ["M9", 138.58, 30.58], ["M9", 138.58, 34.58], ["M9", 138.58, 38.58], ["M9", 138.58, 42.58], ["M9", 138.58, 46.58],
  ["M9", 188.58, 30.58], ["M9", 188.58, 34.58], ["M9", 188.58, 38.58], ["M9", 188.58, 42.58], ["M9", 188.58, 46.58],
  ["M9", 238.58, 30.58], ["M9", 238.58, 34.58], ["M9", 238.58, 38.58], ["M9", 238.58, 42.58], ["M9", 238.58, 46.58],
  ["M9", 288.58, 30.58], ["M9", 288.58, 34.58], ["M9", 288.58, 38.58], ["M9", 288.58, 42.58], ["M9", 288.58, 46.58],
  ["M9", 38.58, 80.58], ["M9", 38.58, 84.58], ["M9", 38.58, 88.58], ["M9", 38.58, 92.58], ["M9", 38.58, 96.58],
  ["M9", 88.58, 80.58], ["M9", 88.58, 84.58], ["M9", 88.58, 88.58], ["M9", 88.58, 92.58], ["M9", 88.58, 96.58],
  ["M9", 138.58, 80.58], ["M9", 138.58, 84.58], ["M9", 138.58, 88.58], ["M9", 138.58, 92.58], ["M9", 138.58, 96.58],
  ["M9", 188.58, 80.58], ["M9", 188.58, 84.58], ["M9", 188.58, 88.58], ["M9", 188.58, 92.58], ["M9", 188.58, 96.58],
  ["M9", 238.58, 80.58], ["M9", 238.58, 84.58], ["M9", 238.58, 88.58], ["M9", 238.58, 92.58], ["M9", 238.58, 96.58],
  ["M9", 288.58, 80.58], ["M9", 288.58, 84.58], ["M9", 288.58, 88.58], ["M9", 288.58, 92.58], ["M9", 288.58, 96.58],
  ["M9", 38.58, 130.58], ["M9", 38.58, 134.58], ["M9", 38.58, 138.58], ["M9", 38.58, 142.58], ["M9", 38.58, 146.58],
  ["M9", 88.58, 130.58], ["M9", 88.58, 134.58], ["M9", 88.58, 138.58], ["M9", 88.58, 142.58], ["M9", 88.58, 146.58],
  ["M9", 138.58, 130.58], ["M9", 138.58, 134.58], ["M9", 138.58, 138.58], ["M9", 138.58, 142.58], ["M9", 138.58, 146.58],
  ["M9", 188.58, 130.58], ["M9", 188.58, 134.58], ["M9", 188.58, 138.58], ["M9", 188.58, 142.58], ["M9", 188.58, 146.58],
  ["M9", 238.58, 130.58], ["M9", 238.58, 134.58], ["M9", 238.58, 138.58], ["M9", 238.58, 142.58], ["M9", 238.58, 146.58],
  ["M9", 288.58, 130.58], ["M9", 288.58, 134.58], ["M9", 288.58, 138.58], ["M9", 288.58, 142.58], ["M9", 288.58, 146.58],
  ["M9", 38.58, 180.58], ["M9", 38.58, 184.58], ["M9", 38.58, 188.58], ["M9", 38.58, 192.58], ["M9", 38.58, 196.58],
  ["M9", 88.58, 180.58], ["M9", 88.58, 184.58], ["M9", 88.58, 188.58], ["M9", 88.58, 192.58], ["M9", 88.58, 196.58],
  ["M9", 138.58, 180.58], ["M9", 138.58, 184.58], ["M9", 138.58, 188.58], ["M9", 138.58, 192.58], ["M9", 138.58, 196.58],
  ["M9", 188.58, 180.58], ["M9", 188.58, 184.58], ["M9", 188.58, 188.58], ["M9", 188.58, 192.58], ["M9", 188.58, 196.58],
  ["M9", 238.58, 180.58], ["M9", 238.58, 184.58], ["M9", 238.58, 188.58], ["M9", 238.58, 192.58], ["M9", 238.58, 196.58],
  ["M9", 288.58, 180.58], ["M9", 288.58, 184.58], ["M9", 288.58, 188.58], ["M9", 288.58, 192.58], ["M9", 288.58, 196.58],
  ["M9", 38.58, 230.58], ["M9", 38.58, 234.58], ["M9", 38.58, 238.58], ["M9", 38.58, 242.58], ["M9", 38.58, 246.58],
  ["M9", 88.58, 230.58], ["M9", 88.58, 234.58], ["M9", 88.58, 238.58], ["M9", 88.58, 242.58], ["M9", 88.58, 246.58],
  ["M9", 138.58, 230.58], ["M9", 138.58, 234.58], ["M9", 138.58, 238.58], ["M9", 138.58, 242.58], ["M9", 138.58, 246.58],
  ["M9", 188.58, 230.58], ["M9", 188.58, 234.58], ["M9", 188.58, 238.58], ["M9", 188.58, 242.58], ["M9", 188.58, 246.58],
  ["M9", 238.58, 230.58], ["M9", 238.58, 234.58], ["M9", 238.58, 238.58], ["M9", 238.58, 242.58], ["M9", 238.58, 246.58],
  ["M9", 288.58, 230.58], ["M9", 288.58, 234.58], ["M9", 288.58, 238.58], ["M9", 288.58, 242.58], ["M9", 288.58, 246.58],
]
sources.VSS = [
  ["M9", 13.58, 5.58], ["M9", 13.58, 9.58], ["M9", 13.58, 13.58], ["M9", 13.58, 17.58], ["M9", 13.58, 21.58],
  ["M9", 63.58, 5.58], ["M9", 63.58, 9.58], ["M9", 63.58, 13.58], ["M9", 63.58, 17.58], ["M9", 63.58, 21.58],
  ["M9", 113.58, 5.58], ["M9", 113.58, 9.58], ["M9", 113.58, 13.58], ["M9", 113.58, 17.58], ["M9", 113.58, 21.58],
  ["M9", 163.58, 5.58], ["M9", 163.58, 9.58], ["M9", 163.58, 13.58], ["M9", 163.58, 17.58], ["M9", 163.58, 21.58],
  ["M9", 213.58, 5.58], ["M9", 213.58, 9.58], ["M9", 213.58, 13.58], ["M9", 213.58, 17.58], ["M9", 213.58, 21.58],
  ["M9", 263.58, 5.58], ["M9", 263.58, 9.58], ["M9", 263.58, 13.58], ["M9", 263.58, 17.58], ["M9", 263.58, 21.58],
  ["M9", 13.58, 55.58], ["M9", 13.58, 59.58], ["M9", 13.58, 63.58], ["M9", 13.58, 67.58], ["M9", 13.58, 71.58],
  ["M9", 63.58, 55.58], ["M9", 63.58, 59.58], ["M9", 63.58, 63.58], ["M9", 63.58, 67.58], ["M9", 63.58, 71.58],
  ["M9", 113.58, 55.58], ["M9", 113.58, 59.58], ["M9", 113.58, 63.58], ["M9", 113.58, 67.58], ["M9", 113.58, 71.58],
  ["M9", 163.58, 55.58], ["M9", 163.58, 59.58], ["M9", 163.58, 63.58], ["M9", 163.58, 67.58], ["M9", 163.58, 71.58],
  ["M9", 213.58, 55.58], ["M9", 213.58, 59.58], ["M9", 213.58, 63.58], ["M9", 213.58, 67.58], ["M9", 213.58, 71.58],
  ["M9", 263.58, 55.58], ["M9", 263.58, 59.58], ["M9", 263.58, 63.58], ["M9", 263.58, 67.58], ["M9", 263.58, 71.58],
  ["M9", 13.58, 105.58], ["M9", 13.58, 109.58], ["M9", 13.58, 113.58], ["M9", 13.58, 117.58], ["M9", 13.58, 121.58],
  ["M9", 63.58, 105.58], ["M9", 63.58, 109.58], ["M9", 63.58, 113.58], ["M9", 63.58, 117.58], ["M9", 63.58, 121.58],
  ["M9", 113.58, 105.58], ["M9", 113.58, 109.58], ["M9", 113.58, 113.58], ["M9", 113.58, 117.58], ["M9", 113.58, 121.58],
  ["M9", 163.58, 105.58], ["M9", 163.58, 109.58], ["M9", 163.58, 113.58], ["M9", 163.58, 117.58], ["M9", 163.58, 121.58],
  ["M9", 213.58, 105.58], ["M9", 213.58, 109.58], ["M9", 213.58, 113.58], ["M9", 213.58, 117.58], ["M9", 213.58, 121.58],
  ["M9", 263.58, 105.58], ["M9", 263.58, 109.58], ["M9", 263.58, 113.58], ["M9", 263.58, 117.58], ["M9", 263.58, 121.58],
  ["M9", 13.58, 155.58], ["M9", 13.58, 159.58], ["M9", 13.58, 163.58], ["M9", 13.58, 167.58], ["M9", 13.58, 171.58],
  ["M9", 63.58, 155.58], ["M9", 63.58, 159.58], ["M9", 63.58, 163.58], ["M9", 63.58, 167.58], ["M9", 63.58, 171.58],
  ["M9", 113.58, 155.58], ["M9", 113.58, 159.58], ["M9", 113.58, 163.58], ["M9", 113.58, 167.58], ["M9", 113.58, 171.58],
  ["M9", 163.58, 155.58], ["M9", 163.58, 159.58], ["M9", 163.58, 163.58], ["M9", 163.58, 167.58], ["M9", 163.58, 171.58],
  ["M9", 213.58, 155.58], ["M9", 213.58, 159.58], ["M9", 213.58, 163.58], ["M9", 213.58, 167.58], ["M9", 213.58, 171.58],
  ["M9", 263.58, 155.58], ["M9", 263.58, 159.58], ["M9", 263.58, 163.58], ["M9", 263.58, 167.58], ["M9", 263.58, 171.58],
  ["M9", 13.58, 205.58], ["M9", 13.58, 209.58], ["M9", 13.58, 213.58], ["M9", 13.58, 217.58], ["M9", 13.58, 221.58],
  ["M9", 63.58, 205.58], ["M9", 63.58, 209.58], ["M9", 63.58, 213.58], ["M9", 63.58, 217.58], ["M9", 63.58, 221.58],
  ["M9", 113.58, 205.58], ["M9", 113.58, 209.58], ["M9", 113.58, 213.58], ["M9", 113.58, 217.58], ["M9", 113.58, 221.58],
  ["M9", 163.58, 205.58], ["M9", 163.58, 209.58], ["M9", 163.58, 213.58], ["M9", 163.58, 217.58], ["M9", 163.58, 221.58],
  ["M9", 213.58, 205.58], ["M9", 213.58, 209.58], ["M9", 213.58, 213.58], ["M9", 213.58, 217.58], ["M9", 213.58, 221.58],
  ["M9", 263.58, 205.58], ["M9", 263.58, 209.58], ["M9", 263.58, 213.58], ["M9", 263.58, 217.58], ["M9", 263.58, 221.58],
]

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rob_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rob_top.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/rob_top.sdc"]

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["shift", "capture"]
reason = "in shift and capture each reset pin bypasses its synchronizer and is driven by the tester on shift_clk0, with input delays in the constraints"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain by reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.request_reg", "u_ahb_bridge.acknowledge_reg"]
reason = "level request and acknowledge of the AHB bridge, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_test_clocking.u_core_reset_sync.rst_n_synchronized_reg"]
reason = "the synchronized core reset is carried into the fabric domain through a two-flop synchronizer, so that core-side accesses end with ERROR"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.request_write_reg", "u_ahb_slave.request_wdata[*]_reg", "u_ahb_slave.request_index[*]_reg"]
to     = ["access_write_reg", "access_wdata[*]_reg", "access_index[*]_reg"]
reason = "request held by the fabric half from the request's rise until the acknowledge returns, and taken by the core half on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["response_rdata[*]_reg", "u_ahb_bridge.core_error_reg"]
reason = "read data and error held by the core half from the acknowledge's rise until the request falls, and taken by the fabric half on the synchronized acknowledge"

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement, so scan_out is driven and the clock gates inferred by synthesis take scan_en as test enable only in the layout"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where each chain crosses from its partition into the top, clocked by shift_clk0 and transparent while it is low"

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "htrans[0]"]
reason = "the AHB-Lite slave takes every transfer as a single one and answers every protection type alike, so HBURST, HPROT and the SEQ bit of HTRANS are not read"
