{
  "top": "els",
  "files": [
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/sram_256x32.v",
    "rtl/tx_reset_sync.v",
    "rtl/head_cache.v",
    "rtl/fragmenter.v",
    "rtl/link_scheduler.v",
    "rtl/pair_arbiter.v",
    "rtl/request_port.v",
    "rtl/staging_buffer.v",
    "rtl/tx_fifo.v",
    "rtl/pair_registers.v",
    "rtl/link_pair.v",
    "rtl/sync_fifo.v",
    "rtl/round_robin_arbiter.v",
    "rtl/reset_sync.v",
    "rtl/north_edge.v",
    "rtl/desc_intake.v",
    "rtl/link_queues.v",
    "rtl/refcount.v",
    "rtl/config_unit.v",
    "rtl/els.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "tx_clk0",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "tx_clk1",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "tx_clk2",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "tx_clk3",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "els_tb",
    "files": [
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/els_model.sv",
  "macros": [
    "fakeram7_256x32",
    "link_pair"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/els/setup.tcl",
    "sdc": [
      "constraints/els_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}