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
    "top": "partition_tb",
    "files": [
      "tb/partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=traffic",
      "+test=bist",
      "+test=reset",
      "+test=bist_fault +macro_fault=gen_bank:0:1:1"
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