{
  "top": "link_pair",
  "files": [
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/tx_reset_sync.v",
    "rtl/head_cache.v",
    "rtl/fragmenter.v",
    "rtl/link_scheduler.v",
    "rtl/pair_arbiter.v",
    "rtl/request_port.v",
    "rtl/staging_buffer.v",
    "rtl/tx_fifo.v",
    "rtl/pair_registers.v",
    "rtl/link_pair.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "tx_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "els_tb",
    "files": [
      "rtl/sram_256x32.v",
      "rtl/reset_sync.v",
      "rtl/north_edge.v",
      "rtl/desc_intake.v",
      "rtl/link_queues.v",
      "rtl/sync_fifo.v",
      "rtl/round_robin_arbiter.v",
      "rtl/refcount.v",
      "rtl/config_unit.v",
      "rtl/els.v",
      "tb/els_model.sv",
      "tb/els_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=priority",
      "+test=pause",
      "+test=multicast",
      "+test=errors",
      "+test=config",
      "+test=release",
      "+test=rates",
      "+test=handles",
      "+test=core_reset",
      "+test=tx_reset",
      "+test=one_link"
    ],
    "instance": "dut.u_pair0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/els_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/link_pair/setup.tcl",
    "sdc": [
      "constraints/link_pair_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}