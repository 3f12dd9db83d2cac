{
  "top": "tisza_mae",
  "files": [
    "rtl/mae_sync.sv",
    "rtl/mae_clock_gate.sv",
    "rtl/mae_sram_64x256.sv",
    "rtl/mae_rf_64x64.sv",
    "rtl/mae_rf_128x64.sv",
    "rtl/mae_proto_ingest.sv",
    "rtl/mae_window_buffer.sv",
    "rtl/mae_inst_ingest.sv",
    "rtl/mae_sequencer.sv",
    "rtl/mae_logit_array.sv",
    "rtl/mae_sigmoid.sv",
    "rtl/mae_prob_tile.sv",
    "rtl/mae_upsampler.sv",
    "rtl/mae_label_arbiter.sv",
    "rtl/mae_label_drain.sv",
    "rtl/mae_ring_node.sv",
    "rtl/mae_config_sync.sv",
    "rtl/tisza_mae.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tisza_mae_tb",
    "files": [
      "tb/tisza_mae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=edge+extreme",
      "+test=empty+gap",
      "+test=config+min_score_boundaries+min_score_commit+min_score_race+min_score_random+min_score_transfer",
      "+test=core_reset+min_score_reset_core+pending_core_reset",
      "+test=ring_reset+min_score_reset_ring+status_resets",
      "+test=reset_both+min_score_reset_both +verilator+rand+reset+2",
      "+test=registers+min_score_registers",
      "+test=one_pass+pass_rate",
      "+test=label_stall+pass_orders+frame_ends+handover_reset+min_score_orders"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mae_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_instance_tile",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
