{
  "top": "ingest",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_local.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/ingest/hit_port.sv",
    "rtl/ingest/compressor.sv",
    "rtl/ingest/curve_table.sv",
    "rtl/ingest/port_fifo.sv",
    "rtl/ingest/hit_pairing.sv",
    "rtl/ingest/word_buffer.sv",
    "rtl/ingest/bank_allocator.sv",
    "rtl/ingest/slice_table.sv",
    "rtl/ingest/page_allocator.sv",
    "rtl/ingest/write_crossbar.sv",
    "rtl/ingest/bank_port.sv",
    "rtl/ingest/drain_reader.sv",
    "rtl/ingest/partition_regs.sv",
    "rtl/ingest/ingest.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "drb_tb",
    "files": [
      "rtl/drb/drb_pkg.sv",
      "rtl/drb/reg_port.sv",
      "rtl/drb/reg_block.sv",
      "rtl/drb/hit_counters.sv",
      "rtl/drb/drain_pipeline.sv",
      "rtl/drb/drain_arbiter.sv",
      "rtl/drb/link_fifo.sv",
      "rtl/drb/framer.sv",
      "rtl/drb/drb.sv",
      "tb/drb_model_pkg.sv",
      "tb/drb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_ingest0",
    "plusargs": [
      "+test=workload",
      "+test=boundary",
      "+test=mixed",
      "+test=fill",
      "+test=split",
      "+test=fullrange",
      "+test=reserve0",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_reg,resets_all",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/drb_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ingest_func.sdc"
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
