{
  "top": "brc_lane",
  "files": [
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
    "rtl/brc_coef_ram.v",
    "rtl/brc_capture_ram.v",
    "rtl/brc_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_s",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "clk_h",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "clk_q",
      "period_ns": 3.55556,
      "target_ns": 3.55556
    }
  ],
  "reset": {
    "port": "rst_s_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_h_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_q_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "brc_tb",
    "files": [
      "rtl/brc_acq_pack.v",
      "rtl/brc_apb_slave.v",
      "rtl/brc_bridge_q.v",
      "rtl/brc_clock_gate.v",
      "rtl/brc_clock_gen.v",
      "rtl/brc_clock_mux.v",
      "rtl/brc_csr.v",
      "rtl/brc_frame_ctrl.v",
      "rtl/brc_reset_gen.v",
      "rtl/brc_sum.v",
      "rtl/brc_sync.v",
      "rtl/brc_trig_pack.v",
      "rtl/metope_brc.v",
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
    "instance": "dut.u_lane0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/brc_lane/config.mk",
    "sdc": [
      "constraints/brc_lane_func.sdc"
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
