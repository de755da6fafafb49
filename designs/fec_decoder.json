{
  "top": "fec_decoder",
  "files": [
    "rtl/fec_code_pkg.sv",
    "rtl/fec_clock_gate.sv",
    "rtl/fec_slot.sv",
    "rtl/fec_check_row.sv",
    "rtl/fec_window_control.sv",
    "rtl/fec_retire.sv",
    "rtl/fec_pass_stage.sv",
    "rtl/fec_tile.sv",
    "rtl/fec_frame_aligner.sv",
    "rtl/fec_packet_engine.sv",
    "rtl/fec_counter_bank.sv",
    "rtl/fec_egress_merger.sv",
    "rtl/fec_control_delay.sv",
    "rtl/fec_lane_pipeline.sv",
    "rtl/fec_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "tx_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fec_decoder_tb",
    "files": [
      "tb/fec_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gating",
      "+test=termination",
      "+test=reset",
      "+test=tx_reset",
      "+test=idle",
      "+test=align",
      "+test=packets",
      "+test=counters",
      "+test=thresholds",
      "+test=lengths"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fec_model.py",
  "macros": [
    "fec_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fec_decoder/config.mk",
    "sdc": [
      "constraints/fec_decoder_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
