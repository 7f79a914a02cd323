{
  "top": "petrel_mrc",
  "files": [
    "build/eco/rtl/mrc_pkg.sv",
    "build/eco/rtl/mrc_clock_gate.sv",
    "build/eco/rtl/mrc_bank.sv",
    "build/eco/rtl/mrc_slice_cancel.sv",
    "build/eco/rtl/mrc_slice_canceller.sv",
    "build/eco/rtl/mrc_slice_control.sv",
    "build/eco/rtl/mrc_slice_csa.sv",
    "build/eco/rtl/mrc_slice_fetch.sv",
    "build/eco/rtl/mrc_slice_gradient.sv",
    "build/eco/rtl/mrc_slice_tap_read.sv",
    "build/eco/rtl/mrc_slice_taps.sv",
    "build/eco/rtl/mrc_slice_weighting.sv",
    "build/eco/rtl/mrc_slice_window.sv",
    "build/eco/rtl/mrc_slice.sv",
    "build/eco/rtl/mrc_capture.sv",
    "build/eco/rtl/mrc_capture_fifo.sv",
    "build/eco/rtl/mrc_capture_writer.sv",
    "build/eco/rtl/mrc_decision_loader.sv",
    "build/eco/rtl/mrc_east.sv",
    "build/eco/rtl/mrc_fifo_handshake.sv",
    "build/eco/rtl/mrc_hop.sv",
    "build/eco/rtl/mrc_input_buffer.sv",
    "build/eco/rtl/mrc_parser.sv",
    "build/eco/rtl/mrc_pass_control.sv",
    "build/eco/rtl/mrc_reset_sync.sv",
    "build/eco/rtl/mrc_response_queue.sv",
    "build/eco/rtl/mrc_revision.sv",
    "build/eco/rtl/mrc_sync.sv",
    "build/eco/rtl/mrc_weights.sv",
    "build/eco/rtl/mrc_west_bus.sv",
    "build/eco/rtl/mrc_width_converter.sv",
    "build/eco/rtl/petrel_mrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ch_clk",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ch_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "petrel_mrc_tb",
    "files": [
      "build/eco/tb/petrel_mrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=det_ready",
      "+test=reads",
      "+test=packets",
      "+test=resets",
      "+test=late_reset +seed=1",
      "+test=both_resets +seed=2",
      "+test=low_rail",
      "+test=revision"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/model/mrc_model.py",
  "macros": [
    "fakeram_256x64",
    "mrc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/petrel_mrc.tcl",
    "sdc": [
      "constraints/petrel_mrc.sdc"
    ]
  },
  "goal": {
    "figure": "pass_time_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
