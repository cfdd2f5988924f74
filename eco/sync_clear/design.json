{
  "top": "dedispersion_slice",
  "files": [
    "build/metal/src/rtl/dsp_tables_pkg.sv",
    "build/metal/src/rtl/clock_gate.sv",
    "build/metal/src/rtl/clock_mux.sv",
    "build/metal/src/rtl/complex_multiplier.sv",
    "build/metal/src/rtl/core_registers.sv",
    "build/metal/src/rtl/dedispersion_slice.sv",
    "build/metal/src/rtl/dft8.sv",
    "build/metal/src/rtl/frame_scheduler.sv",
    "build/metal/src/rtl/gray_pointer.sv",
    "build/metal/src/rtl/input_capture.sv",
    "build/metal/src/rtl/output_stage.sv",
    "build/metal/src/rtl/polyphase_filter.sv",
    "build/metal/src/rtl/radix4_butterfly.sv",
    "build/metal/src/rtl/regfile_32x46.sv",
    "build/metal/src/rtl/regfile_64x64.sv",
    "build/metal/src/rtl/register_map.sv",
    "build/metal/src/rtl/reset_sync.sv",
    "build/metal/src/rtl/ring_crossing.sv",
    "build/metal/src/rtl/ring_node.sv",
    "build/metal/src/rtl/sample_fifo.sv",
    "build/metal/src/rtl/sine_cosine.sv",
    "build/metal/src/rtl/spectral_unit.sv",
    "build/metal/src/rtl/sram_256x128.sv",
    "build/metal/src/rtl/sram_256x64.sv",
    "build/metal/src/rtl/subband_buffer.sv",
    "build/metal/src/rtl/sync_bit.sv",
    "build/metal/src/rtl/transform_engine.sv",
    "build/metal/src/rtl/twiddle_lookup.sv"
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
      "build/metal/src/tb/ring_agent.sv",
      "build/metal/src/tb/dedispersion_slice_tb.sv"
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
      "+test=sync,early",
      "+test=smp_fast",
      "+test=overflow",
      "+test=reset_alone",
      "+test=reset_core",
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
