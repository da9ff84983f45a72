{
  "top": "laudar_acq",
  "files": [
    "rtl/acq_buffer_port.sv",
    "rtl/acq_buffer_ram.sv",
    "rtl/acq_butterfly.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_corr_power.sv",
    "rtl/acq_corr_tap.sv",
    "rtl/acq_correlator.sv",
    "rtl/acq_desc_queue.sv",
    "rtl/acq_egress.sv",
    "rtl/acq_fft.sv",
    "rtl/acq_fft_bank.sv",
    "rtl/acq_frame.sv",
    "rtl/acq_ingress.sv",
    "rtl/acq_interp.sv",
    "rtl/acq_pilot.sv",
    "rtl/acq_reg_port.sv",
    "rtl/acq_regfile.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_scheduler.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_twiddle_rom.sv",
    "rtl/laudar_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "laudar_acq_tb",
    "files": [
      "model/acq_model_pkg.sv",
      "tb/laudar_acq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_compute",
      "+test=reset_register",
      "+test=registers",
      "+test=framing",
      "+test=overload",
      "+test=backpressure",
      "+test=edges",
      "+test=thresholds",
      "+test=butterfly"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/laudar_acq_func.sdc"
    ]
  },
  "goal": {
    "figure": "fft_hold_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Real-Time Carrier Frequency Estimation Using Disjoint Pilot Symbol Blocks",
      "Further Results in the Fast Estimation of a Single Frequency"
    ]
  }
}
