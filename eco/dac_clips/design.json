{
  "top": "iqpc_slice",
  "files": [
    "build/dac_clips/source/rtl/bin_buffer.sv",
    "build/dac_clips/source/rtl/bin_order_table.sv",
    "build/dac_clips/source/rtl/capture_control.sv",
    "build/dac_clips/source/rtl/clock_gate.sv",
    "build/dac_clips/source/rtl/clock_mux.sv",
    "build/dac_clips/source/rtl/coefficient_store.sv",
    "build/dac_clips/source/rtl/complex_multiplier.sv",
    "build/dac_clips/source/rtl/correction.sv",
    "build/dac_clips/source/rtl/dac_output.sv",
    "build/dac_clips/source/rtl/engine_cordic.sv",
    "build/dac_clips/source/rtl/event_synchronizer.sv",
    "build/dac_clips/source/rtl/fft_butterfly.sv",
    "build/dac_clips/source/rtl/fft_forward.sv",
    "build/dac_clips/source/rtl/fft_forward_lane.sv",
    "build/dac_clips/source/rtl/fft_inverse.sv",
    "build/dac_clips/source/rtl/fft_inverse_lane.sv",
    "build/dac_clips/source/rtl/fft_memory_butterfly.sv",
    "build/dac_clips/source/rtl/fft_rotate.sv",
    "build/dac_clips/source/rtl/fft_twiddle_multiply.sv",
    "build/dac_clips/source/rtl/iqpc_slice.sv",
    "build/dac_clips/source/rtl/mirror_crossbar.sv",
    "build/dac_clips/source/rtl/occ.sv",
    "build/dac_clips/source/rtl/occ_program.sv",
    "build/dac_clips/source/rtl/overlap_buffer.sv",
    "build/dac_clips/source/rtl/reset_synchronizer.sv",
    "build/dac_clips/source/rtl/ring_node.sv",
    "build/dac_clips/source/rtl/ring_port.sv",
    "build/dac_clips/source/rtl/ring_target.sv",
    "build/dac_clips/source/rtl/rx_passthrough.sv",
    "build/dac_clips/source/rtl/sram_1p_128x64.sv",
    "build/dac_clips/source/rtl/sram_1r1w_32x46.sv",
    "build/dac_clips/source/rtl/sram_1r1w_64x64.sv",
    "build/dac_clips/source/rtl/synchronizer.sv",
    "build/dac_clips/source/rtl/twiddle_table_128.sv",
    "build/dac_clips/source/rtl/twiddle_table_16.sv",
    "build/dac_clips/source/rtl/twiddle_table_64.sv",
    "build/dac_clips/source/rtl/update_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mon_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mon_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iqpc_slice_tb",
    "files": [
      "build/dac_clips/source/tb/iqpc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=stalls +seed=7",
      "+test=loaded",
      "+test=ring",
      "+test=update",
      "+test=capture",
      "+test=freeze",
      "+test=resets",
      "+test=passthrough",
      "+test=occ",
      "+test=clips"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/slice_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Partial Freezing for MIMO Adaptive Equalizers: Precise Demodulation in Dynamic Environments"
    ]
  }
}
