{
  "top": "buckram_dix",
  "files": [
    "rtl/crc_pkg.sv",
    "rtl/engine_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/regfile_128x64.sv",
    "rtl/ram_64x256.sv",
    "rtl/reset_control.sv",
    "rtl/ring_stop.sv",
    "rtl/ring_bridge.sv",
    "rtl/register_chain_node.sv",
    "rtl/top_registers.sv",
    "rtl/engine_registers.sv",
    "rtl/memory_bist.sv",
    "rtl/dispatcher.sv",
    "rtl/descriptor_intake.sv",
    "rtl/ingress_buffer.sv",
    "rtl/digest_crc.sv",
    "rtl/guard_crc.sv",
    "rtl/pdu_parser.sv",
    "rtl/cursor.sv",
    "rtl/descriptor_pool.sv",
    "rtl/tuple_builder.sv",
    "rtl/packer.sv",
    "rtl/metadata_stage.sv",
    "rtl/completion_tracker.sv",
    "rtl/burst_merge.sv",
    "rtl/data_merge.sv",
    "rtl/metadata_merge.sv",
    "rtl/engine.sv",
    "rtl/buckram_dix.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.74,
      "target_ns": 0.74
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "buckram_dix_tb",
    "files": [
      "tests/models/ICGx1_ASAP7_75t_R.sv",
      "rtl/macro_models/fakeregfile_128x64.sv",
      "rtl/macro_models/fakeram7_64x256.sv",
      "model/buckram_model_pkg.sv",
      "tb/buckram_tb_pkg.sv",
      "tb/buckram_dix_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=one_engine",
      "+test=splits",
      "+test=errors",
      "+test=resets",
      "+test=ring_bist",
      "+test=backpressure",
      "+test=transfers",
      "+test=starvation",
      "+test=pdo32"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/buckram_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile.flow",
    "sdc": [
      "constraints/buckram_dix_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}