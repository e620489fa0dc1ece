{
  "top": "rob_partition",
  "files": [
    "rtl/common/rob_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/partition/partition_ingress_buffer.sv",
    "rtl/partition/partition_write_rotator.sv",
    "rtl/partition/bank_ram.sv",
    "rtl/partition/partition_read_sequencer.sv",
    "rtl/partition/partition_read_rotator.sv",
    "rtl/partition/partition_egress_buffer.sv",
    "rtl/partition/partition_bist.sv",
    "rtl/partition/rob_partition.sv"
  ],
  "inc": [
    "rtl/macros"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rob_tb",
    "files": [
      "rtl/macros/fakeram7_256x32.v",
      "rtl/macros/fakeram_256x64.v",
      "rtl/common/clock_mux.sv",
      "rtl/common/synchronizer.sv",
      "rtl/common/reset_sync.sv",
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
      "tb/rob_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload",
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
      "+test=test_mode +macro_fault=gen_bank:62:0:127,schedule:40:0:250,schedule:3:1:251"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rob_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rob_partition.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}