{
  "top": "metope_brc",
  "files": [
    "rtl/brc_acq_pack.v",
    "rtl/brc_apb_slave.v",
    "rtl/brc_bridge_q.v",
    "rtl/brc_capture_ram.v",
    "rtl/brc_clock_gate.v",
    "rtl/brc_clock_gen.v",
    "rtl/brc_clock_mux.v",
    "rtl/brc_coef_ram.v",
    "rtl/brc_csr.v",
    "rtl/brc_frame_ctrl.v",
    "rtl/brc_lane.v",
    "rtl/brc_lane_branch.v",
    "rtl/brc_lane_capture.v",
    "rtl/brc_lane_coef.v",
    "rtl/brc_lane_config.v",
    "rtl/brc_lane_csa_tree.v",
    "rtl/brc_lane_horner.v",
    "rtl/brc_lane_input.v",
    "rtl/brc_lane_pack.v",
    "rtl/brc_lane_partial.v",
    "rtl/brc_lane_phase.v",
    "rtl/brc_lane_weight.v",
    "rtl/brc_reset_gen.v",
    "rtl/brc_sum.v",
    "rtl/brc_sync.v",
    "rtl/brc_trig_pack.v",
    "rtl/metope_brc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_s",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "brc_tb",
    "files": [
      "tb/brc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/sets.hex",
      "tests/cases/samples.hex",
      "tests/cases/expected_set1.hex",
      "tests/cases/expected_set62.hex"
    ],
    "seconds": 20,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=switch",
      "+test=collide",
      "+test=saturate",
      "+test=vectors",
      "+test=rounding"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/brc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "brc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/metope_brc/config.mk",
    "sdc": [
      "constraints/metope_brc_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Gyroscope Angular Rate Processing Across Asynchronous Clock Domains"
    ]
  }
}
