{
  "top": "cangas_cm",
  "files": [
    "build/eco1/src/rtl/cm_clock_gate.sv",
    "build/eco1/src/rtl/cm_reset_sync.sv",
    "build/eco1/src/rtl/cm_sram_256x256.sv",
    "build/eco1/src/rtl/cm_sram_256x128.sv",
    "build/eco1/src/rtl/cm_sram_256x32.sv",
    "build/eco1/src/rtl/cm_sram_2048x39.sv",
    "build/eco1/src/rtl/cm_secded.sv",
    "build/eco1/src/rtl/cm_ring_pipe.sv",
    "build/eco1/src/rtl/cm_stream_in.sv",
    "build/eco1/src/rtl/cm_stream_out.sv",
    "build/eco1/src/rtl/cm_sequencer.sv",
    "build/eco1/src/rtl/cm_hash.sv",
    "build/eco1/src/rtl/cm_state_table.sv",
    "build/eco1/src/rtl/cm_context_model.sv",
    "build/eco1/src/rtl/cm_state_map.sv",
    "build/eco1/src/rtl/cm_stretch.sv",
    "build/eco1/src/rtl/cm_match_model.sv",
    "build/eco1/src/rtl/cm_mixer.sv",
    "build/eco1/src/rtl/cm_apm.sv",
    "build/eco1/src/rtl/cm_coder.sv",
    "build/eco1/src/rtl/cangas_cm.sv"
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
      "build/eco1/src/tb/cangas_cm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eco1"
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
      "+test=history_fault",
      "+test=sequence"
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
