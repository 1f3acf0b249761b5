{
  "top": "yawl_srsce",
  "files": [
    "rtl/srsce_clock_gate.v",
    "rtl/srsce_reset_sync.v",
    "rtl/srsce_bank_ram.v",
    "rtl/srsce_delay_ram.v",
    "rtl/srsce_gated_register.v",
    "rtl/srsce_power_ctrl.v",
    "rtl/srsce_srs_input.v",
    "rtl/srsce_sequencer.v",
    "rtl/srsce_axil_regs.v",
    "rtl/srsce_sine_rom.v",
    "rtl/srsce_correlator.v",
    "rtl/srsce_segment_feed.v",
    "rtl/srsce_complex_multiply.v",
    "rtl/srsce_butterfly_round.v",
    "rtl/srsce_sdf_butterfly.v",
    "rtl/srsce_twiddle_rom.v",
    "rtl/srsce_transform.v",
    "rtl/srsce_derotate.v",
    "rtl/srsce_subband_average.v",
    "rtl/srsce_front.v",
    "rtl/srsce_st6.v",
    "rtl/srsce_bank_array.v",
    "rtl/srsce_lane_multiplier.v",
    "rtl/srsce_scale_multiplier.v",
    "rtl/srsce_mac_lane.v",
    "rtl/srsce_gram_reduce.v",
    "rtl/srsce_reciprocal.v",
    "rtl/srsce_solver_program.v",
    "rtl/srsce_solver.v",
    "rtl/srsce_weight_control.v",
    "rtl/srsce_weight_out.v",
    "rtl/srsce_weight_engine.v",
    "rtl/yawl_srsce.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yawl_srsce_tb",
    "files": [
      "tb/yawl_srsce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=prb256",
      "+test=odd",
      "+test=scale",
      "+test=stalls +seed=1",
      "+test=stalls +seed=3",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=axil",
      "+test=malformed",
      "+test=collisions"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/srsce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
