{
  "top": "iex_cluster",
  "files": [
    "rtl/iex_pkg.sv",
    "rtl/iex_clock_gate.sv",
    "rtl/iex_sync.sv",
    "rtl/iex_reset_sync.sv",
    "rtl/iex_payload_ram.sv",
    "rtl/iex_issue.sv",
    "rtl/iex_replay.sv",
    "rtl/iex_width_tags.sv",
    "rtl/iex_counters.sv",
    "rtl/iex_ahb_slave.sv",
    "rtl/iex_regfile.sv",
    "rtl/iex_tile_prefix_add.sv",
    "rtl/iex_tile_carry_tree.sv",
    "rtl/iex_tile_shift.sv",
    "rtl/iex_tile_lane.sv",
    "rtl/iex_tile.sv",
    "rtl/iex_cluster.sv",
    "ip/fakeregfile_64x64_ports.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "iex_tb",
    "files": [
      "tb/iex_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/alu_vectors.hex",
      "tests/cases/replay_trace.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=chain",
      "+test=alu",
      "+test=trace",
      "+test=mispredict",
      "+test=random",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=collisions",
      "+test=ahb",
      "+test=models",
      "+test=counters"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/iex_model.py",
  "macros": [
    "fakeregfile_64x64",
    "iex_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iex_cluster.mk",
    "sdc": [
      "flow/sdc/iex_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Width-Aware Fine-Grained Dynamic Supply Gating: A Design Methodology for Low-Power Datapath and Memory"
    ]
  }
}
