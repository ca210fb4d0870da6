{
  "top": "sfm_lane",
  "files": [
    "rtl/sfm_h3_pkg.sv",
    "rtl/sfm_lane_pkg.sv",
    "rtl/sfm_lane.sv",
    "rtl/sfm_record_input.sv",
    "rtl/sfm_siphash_engine.sv",
    "rtl/sfm_key_copy.sv",
    "rtl/sfm_cookie_check.sv",
    "rtl/sfm_context_queue.sv",
    "rtl/sfm_lookup_requester.sv",
    "rtl/sfm_capture_buffer.sv",
    "rtl/sfm_decision.sv",
    "rtl/sfm_verdict_queue.sv",
    "rtl/sfm_lane_stats.sv",
    "rtl/sfm_request_arbiter.sv",
    "rtl/sfm_bank.sv",
    "rtl/sfm_bank_row.sv",
    "rtl/sfm_bank_sweep.sv",
    "rtl/sfm_mode_table.sv",
    "rtl/sfm_counter_ram.sv",
    "rtl/sfm_clock_gate.sv",
    "rtl/sfm_sync.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "balaka_sfm_tb",
    "files": [
      "rtl/balaka_sfm.sv",
      "rtl/sfm_verdict_buffer.sv",
      "rtl/sfm_threshold_ctrl.sv",
      "rtl/sfm_epoch_timer.sv",
      "rtl/sfm_slot_timer.sv",
      "rtl/sfm_key_store.sv",
      "rtl/sfm_reg_port.sv",
      "rtl/sfm_reg_core.sv",
      "rtl/sfm_reset_pipe.sv",
      "rtl/sfm_reset_stage.sv",
      "tb/sfm_tb_pkg.sv",
      "tb/balaka_sfm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/cookie_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=keys",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=contention",
      "+test=review",
      "+test=banks",
      "+test=saturation",
      "+test=commit",
      "+test=lone"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/sfm_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sfm_lane/config.mk",
    "sdc": [
      "constraints/sfm_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
