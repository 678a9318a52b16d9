{
  "top": "iqpc_slice",
  "files": [
    "rtl/bin_buffer.sv",
    "rtl/bin_order_table.sv",
    "rtl/capture_control.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/coefficient_store.sv",
    "rtl/complex_multiplier.sv",
    "rtl/correction.sv",
    "rtl/dac_output.sv",
    "rtl/engine_cordic.sv",
    "rtl/event_synchronizer.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_forward.sv",
    "rtl/fft_forward_lane.sv",
    "rtl/fft_inverse.sv",
    "rtl/fft_inverse_lane.sv",
    "rtl/fft_memory_butterfly.sv",
    "rtl/fft_rotate.sv",
    "rtl/fft_twiddle_multiply.sv",
    "rtl/iqpc_slice.sv",
    "rtl/mirror_crossbar.sv",
    "rtl/occ.sv",
    "rtl/occ_program.sv",
    "rtl/overlap_buffer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/ring_node.sv",
    "rtl/ring_port.sv",
    "rtl/ring_target.sv",
    "rtl/rx_passthrough.sv",
    "rtl/sram_1p_128x64.sv",
    "rtl/sram_1r1w_32x46.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/synchronizer.sv",
    "rtl/twiddle_table_128.sv",
    "rtl/twiddle_table_16.sv",
    "rtl/twiddle_table_64.sv",
    "rtl/update_engine.sv"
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
      "tb/iqpc_slice_tb.sv"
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
