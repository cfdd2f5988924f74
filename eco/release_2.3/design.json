{
  "top": "dedispersion_slice",
  "files": [
    "build/r23/src/rtl/dsp_tables_pkg.sv",
    "build/r23/src/rtl/clock_gate.sv",
    "build/r23/src/rtl/clock_mux.sv",
    "build/r23/src/rtl/complex_multiplier.sv",
    "build/r23/src/rtl/core_registers.sv",
    "build/r23/src/rtl/dedispersion_slice.sv",
    "build/r23/src/rtl/dft8.sv",
    "build/r23/src/rtl/frame_scheduler.sv",
    "build/r23/src/rtl/gray_pointer.sv",
    "build/r23/src/rtl/input_capture.sv",
    "build/r23/src/rtl/output_stage.sv",
    "build/r23/src/rtl/polyphase_filter.sv",
    "build/r23/src/rtl/radix4_butterfly.sv",
    "build/r23/src/rtl/regfile_32x46.sv",
    "build/r23/src/rtl/regfile_64x64.sv",
    "build/r23/src/rtl/register_map.sv",
    "build/r23/src/rtl/reset_sync.sv",
    "build/r23/src/rtl/ring_crossing.sv",
    "build/r23/src/rtl/ring_node.sv",
    "build/r23/src/rtl/sample_fifo.sv",
    "build/r23/src/rtl/sine_cosine.sv",
    "build/r23/src/rtl/spectral_unit.sv",
    "build/r23/src/rtl/sram_256x128.sv",
    "build/r23/src/rtl/sram_256x64.sv",
    "build/r23/src/rtl/subband_buffer.sv",
    "build/r23/src/rtl/sync_bit.sv",
    "build/r23/src/rtl/transform_engine.sv",
    "build/r23/src/rtl/twiddle_lookup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    },
    {
      "port": "clk_smp",
      "period_ns": 3.90625,
      "target_ns": 3.90625
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dedispersion_slice_tb",
    "files": [
      "build/r23/src/tb/ring_agent.sv",
      "build/r23/src/tb/dedispersion_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=chirp_table",
      "+test=tones",
      "+test=delay,ramp",
      "+test=sync,early,mark_runs,mark_runs_fast",
      "+test=smp_fast",
      "+test=overflow",
      "+test=reset_alone",
      "+test=reset_core,chirp_reset_capture",
      "+test=reset_sweep",
      "+test=mask_control,mask_workload,mask_burst,mask_all,mask_reset",
      "+test=sync_clear_enable,sync_kept,sync_clear_core,sync_clear_ring,sync_clear_cycle,mask_sample_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/slice_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
