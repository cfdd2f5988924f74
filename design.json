{
  "top": "dedispersion_slice",
  "files": [
    "rtl/dsp_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/complex_multiplier.sv",
    "rtl/core_registers.sv",
    "rtl/dedispersion_slice.sv",
    "rtl/dft8.sv",
    "rtl/frame_scheduler.sv",
    "rtl/gray_pointer.sv",
    "rtl/input_capture.sv",
    "rtl/output_stage.sv",
    "rtl/polyphase_filter.sv",
    "rtl/radix4_butterfly.sv",
    "rtl/regfile_32x46.sv",
    "rtl/regfile_64x64.sv",
    "rtl/register_map.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_crossing.sv",
    "rtl/ring_node.sv",
    "rtl/sample_fifo.sv",
    "rtl/sine_cosine.sv",
    "rtl/spectral_unit.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/subband_buffer.sv",
    "rtl/sync_bit.sv",
    "rtl/transform_engine.sv",
    "rtl/twiddle_lookup.sv"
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
      "tb/ring_agent.sv",
      "tb/dedispersion_slice_tb.sv"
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
      "+test=delay",
      "+test=ramp",
      "+test=sync",
      "+test=early",
      "+test=smp_fast",
      "+test=overflow",
      "+test=reset_alone",
      "+test=reset_core",
      "+test=reset_sweep"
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
