{
  "top": "hinterland_t1",
  "files": [
    "build/lp/src/rtl/t1_sync.sv",
    "build/lp/src/rtl/t1_reset_sync.sv",
    "build/lp/src/rtl/t1_clock_gate.sv",
    "build/lp/src/rtl/t1_sram_256x64.sv",
    "build/lp/src/rtl/t1_seg_writer.sv",
    "build/lp/src/rtl/t1_seg_reader.sv",
    "build/lp/src/rtl/t1_seg_store.sv",
    "build/lp/src/rtl/t1_mq_state_table.sv",
    "build/lp/src/rtl/t1_mq_context.sv",
    "build/lp/src/rtl/t1_mq_decoder.sv",
    "build/lp/src/rtl/t1_mq_lane.sv",
    "build/lp/src/rtl/t1_raw_lane.sv",
    "build/lp/src/rtl/t1_pass_seq.sv",
    "build/lp/src/rtl/t1_bank_store.sv",
    "build/lp/src/rtl/t1_drain.sv",
    "build/lp/src/rtl/t1_engine.sv",
    "build/lp/src/rtl/t1_input_stage.sv",
    "build/lp/src/rtl/t1_parser.sv",
    "build/lp/src/rtl/t1_dispatch.sv",
    "build/lp/src/rtl/t1_order_queue.sv",
    "build/lp/src/rtl/t1_top_beat_buffer.sv",
    "build/lp/src/rtl/t1_merge.sv",
    "build/lp/src/rtl/t1_ahb_regs.sv",
    "build/lp/src/rtl/t1_cfg_cdc.sv",
    "build/lp/src/rtl/hinterland_t1.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hinterland_t1_tb",
    "files": [
      "build/lp/src/tb/hinterland_t1_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic +cases=build/lp/src/tests/cases",
      "+test=basic_nomid +cases=build/lp/src/tests/cases",
      "+test=workload +cases=build/lp/src/tests/cases",
      "+test=backpressure +seed=3 +cases=build/lp/src/tests/cases",
      "+test=errors +seed=5 +cases=build/lp/src/tests/cases",
      "+test=corners +cases=build/lp/src/tests/cases",
      "+test=same_engine +cases=build/lp/src/tests/cases",
      "+test=registers +cases=build/lp/src/tests/cases",
      "+test=reset_core +cases=build/lp/src/tests/cases",
      "+test=reset_ahb +cases=build/lp/src/tests/cases",
      "+test=stream +case=credit_stall +control=31 +cases=build/lp/src/tests/cases",
      "+test=carry +cases=build/lp/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/t1.py",
  "macros": [
    {
      "name": "RM_IHPSG13_1P_256x64_c2_bm_bist"
    },
    {
      "name": "t1_engine"
    }
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hinterland_t1/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coefficients_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
