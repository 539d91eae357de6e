{
  "top": "rsi_partition",
  "files": [
    "rtl/rsi_pkg.sv",
    "rtl/rsi_sync.sv",
    "rtl/rsi_clock_gate.sv",
    "rtl/rsi_config_transfer.sv",
    "rtl/rsi_ring_node.sv",
    "rtl/rsi_partition_config.sv",
    "rtl/rsi_refill_fifo.sv",
    "rtl/rsi_prefetch.sv",
    "rtl/rsi_write_queue.sv",
    "rtl/rsi_read_port.sv",
    "rtl/rsi_sram_bank.sv",
    "rtl/rsi_aligner.sv",
    "rtl/rsi_mbist.sv",
    "rtl/rsi_partition.sv"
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rsi_tb",
    "files": [
      "rtl/rsi_reset_sync.sv",
      "rtl/rsi_cluster_config.sv",
      "rtl/rsi_link_input.sv",
      "rtl/rsi_watermark.sv",
      "rtl/rsi_crossbar.sv",
      "rtl/rsi_repeater.sv",
      "rtl/rsi_tap.sv",
      "rtl/rsi_mbist_top.sv",
      "rtl/rsi_cluster.sv",
      "tb/rsi_tb_pkg.sv",
      "tb/rsi_model.sv",
      "tb/rsi_source_pkg.sv",
      "tb/fakeram_256x64.sv",
      "tb/rsi_ring_host.sv",
      "tb/rsi_tap_driver.sv",
      "tb/rsi_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_part0",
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
      "+test=refill"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rsi_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsi_partition/config.mk",
    "sdc": [
      "constraints/rsi_partition/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
