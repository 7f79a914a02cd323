{
  "top": "mrc_slice",
  "files": [
    "rtl/mrc_pkg.sv",
    "rtl/mrc_clock_gate.sv",
    "rtl/mrc_bank.sv",
    "rtl/mrc_slice_cancel.sv",
    "rtl/mrc_slice_canceller.sv",
    "rtl/mrc_slice_control.sv",
    "rtl/mrc_slice_csa.sv",
    "rtl/mrc_slice_fetch.sv",
    "rtl/mrc_slice_gradient.sv",
    "rtl/mrc_slice_tap_read.sv",
    "rtl/mrc_slice_taps.sv",
    "rtl/mrc_slice_weighting.sv",
    "rtl/mrc_slice_window.sv",
    "rtl/mrc_slice.sv"
  ],
  "inc": [],
  "defines": {
    "MRC_REVISION": "8'h31"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "petrel_mrc_tb",
    "files": [
      "rtl/mrc_capture.sv",
      "rtl/mrc_capture_fifo.sv",
      "rtl/mrc_capture_writer.sv",
      "rtl/mrc_decision_loader.sv",
      "rtl/mrc_east.sv",
      "rtl/mrc_fifo_handshake.sv",
      "rtl/mrc_hop.sv",
      "rtl/mrc_input_buffer.sv",
      "rtl/mrc_parser.sv",
      "rtl/mrc_pass_control.sv",
      "rtl/mrc_reset_sync.sv",
      "rtl/mrc_response_queue.sv",
      "rtl/mrc_revision.sv",
      "rtl/mrc_sync.sv",
      "rtl/mrc_weights.sv",
      "rtl/mrc_west_bus.sv",
      "rtl/mrc_width_converter.sv",
      "rtl/petrel_mrc.sv",
      "tb/petrel_mrc_tb.sv"
    ],
    "inc": [],
    "defines": {
      "EXPECTED_REVISION": "8'h31"
    },
    "data": [
      "tests/cases"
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
      "+test=revision",
      "+test=refusals",
      "+test=channel_held"
    ],
    "instance": "dut.u_slice_0"
  },
  "spec": "doc/plan.rst",
  "model": "model/mrc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/mrc_slice.tcl",
    "sdc": [
      "constraints/mrc_slice.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
