{
  "top": "rsi_cluster",
  "files": [
    "build/eco4/src/rtl/rsi_pkg.sv",
    "build/eco4/src/rtl/rsi_sync.sv",
    "build/eco4/src/rtl/rsi_clock_gate.sv",
    "build/eco4/src/rtl/rsi_reset_sync.sv",
    "build/eco4/src/rtl/rsi_config_transfer.sv",
    "build/eco4/src/rtl/rsi_ring_node.sv",
    "build/eco4/src/rtl/rsi_partition_config.sv",
    "build/eco4/src/rtl/rsi_refill_fifo.sv",
    "build/eco4/src/rtl/rsi_prefetch.sv",
    "build/eco4/src/rtl/rsi_write_queue.sv",
    "build/eco4/src/rtl/rsi_read_port.sv",
    "build/eco4/src/rtl/rsi_sram_bank.sv",
    "build/eco4/src/rtl/rsi_aligner.sv",
    "build/eco4/src/rtl/rsi_mbist.sv",
    "build/eco4/src/rtl/rsi_partition.sv",
    "build/eco4/src/rtl/rsi_cluster_config.sv",
    "build/eco4/src/rtl/rsi_link_input.sv",
    "build/eco4/src/rtl/rsi_watermark.sv",
    "build/eco4/src/rtl/rsi_crossbar.sv",
    "build/eco4/src/rtl/rsi_repeater.sv",
    "build/eco4/src/rtl/rsi_tap.sv",
    "build/eco4/src/rtl/rsi_mbist_top.sv",
    "build/eco4/src/rtl/rsi_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsi_tb",
    "files": [
      "build/eco4/src/tb/rsi_tb_pkg.sv",
      "build/eco4/src/tb/rsi_model.sv",
      "build/eco4/src/tb/rsi_source_pkg.sv",
      "build/eco4/src/tb/fakeram_256x64.sv",
      "build/eco4/src/tb/rsi_ring_host.sv",
      "build/eco4/src/tb/rsi_tap_driver.sv",
      "build/eco4/src/tb/rsi_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=tap_reset",
      "+test=bist",
      "+test=tap",
      "+test=config",
      "+test=window",
      "+test=multicast",
      "+test=refill",
      "+test=errors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco4/src/tb/rsi_model.sv",
  "macros": [
    "fakeram_256x64",
    "rsi_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsi_cluster/config.mk",
    "sdc": [
      "constraints/rsi_cluster/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
