{
  "top": "oht_top",
  "files": [
    "rtl/common/oht_pkg.sv",
    "rtl/common/oht_clock_gate.sv",
    "rtl/common/oht_mbist_engine.sv",
    "rtl/common/oht_reset_sync.sv",
    "rtl/common/oht_secded_dec.sv",
    "rtl/common/oht_secded_enc.sv",
    "rtl/common/oht_sync.sv",
    "rtl/mem/oht_ram_128x64.sv",
    "rtl/mem/oht_ram_2048x39.sv",
    "rtl/mem/oht_ram_256x32.sv",
    "rtl/mem/oht_regfile_64x64.sv",
    "rtl/slice/oht_classifier.sv",
    "rtl/slice/oht_context_base_store.sv",
    "rtl/slice/oht_context_engine.sv",
    "rtl/slice/oht_context_slot.sv",
    "rtl/slice/oht_counter_store.sv",
    "rtl/slice/oht_event_buffer.sv",
    "rtl/slice/oht_ingress.sv",
    "rtl/slice/oht_pm_processor.sv",
    "rtl/slice/oht_pm_round_robin.sv",
    "rtl/slice/oht_slice.sv",
    "rtl/slice/oht_slice_ctrl.sv",
    "rtl/slice/oht_trace_buffer.sv",
    "rtl/top/oht_apb_bridge.sv",
    "rtl/top/oht_event_merge.sv",
    "rtl/top/oht_mbist_ctrl.sv",
    "rtl/top/oht_regs.sv",
    "rtl/top/oht_reset.sv",
    "rtl/top/oht_top.sv",
    "rtl/top/oht_trace_acceptance.sv",
    "rtl/top/oht_trace_event_queue.sv",
    "rtl/top/oht_trace_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "oht_slice",
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeram7_2048x39",
    "fakeram7_256x32"
  ],
  "bench": {
    "top": "oht_tb",
    "files": [
      "model/oht_ref_pkg.sv",
      "tb/oht_tb_pkg.sv",
      "tb/oht_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=full",
      "+test=quarter",
      "+test=idle",
      "+test=window",
      "+test=pm",
      "+test=trace",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=mbist",
      "+test=backpressure",
      "+test=config"
    ]
  },
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/oht_top.sdc",
      "constraints/oht_top_scan.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/oht_ref_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
