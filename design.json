{
  "top": "cangas_cm",
  "files": [
    "rtl/cm_clock_gate.sv",
    "rtl/cm_reset_sync.sv",
    "rtl/cm_sram_256x256.sv",
    "rtl/cm_sram_256x128.sv",
    "rtl/cm_sram_256x32.sv",
    "rtl/cm_sram_2048x39.sv",
    "rtl/cm_secded.sv",
    "rtl/cm_ring_pipe.sv",
    "rtl/cm_stream_in.sv",
    "rtl/cm_stream_out.sv",
    "rtl/cm_sequencer.sv",
    "rtl/cm_hash.sv",
    "rtl/cm_state_table.sv",
    "rtl/cm_context_model.sv",
    "rtl/cm_state_map.sv",
    "rtl/cm_stretch.sv",
    "rtl/cm_match_model.sv",
    "rtl/cm_mixer.sv",
    "rtl/cm_apm.sv",
    "rtl/cm_coder.sv",
    "rtl/cangas_cm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cangas_cm_tb",
    "files": [
      "tb/cangas_cm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=lengths",
      "+test=backpressure",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=errors",
      "+test=wrap",
      "+test=history_fault"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cangas_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram7_2048x39",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_byte_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
