{
  "top": "westerly_chest",
  "files": [
    "rtl/wc_pkg.sv",
    "rtl/wc_axil_port.sv",
    "rtl/wc_beat_sequencer.sv",
    "rtl/wc_clock_gate.sv",
    "rtl/wc_doppler_solver.sv",
    "rtl/wc_estimate_banks.sv",
    "rtl/wc_lane.sv",
    "rtl/wc_output_lanes.sv",
    "rtl/wc_output_stage.sv",
    "rtl/wc_pilot_input.sv",
    "rtl/wc_regs.sv",
    "rtl/wc_reset_sync.sv",
    "rtl/wc_slot_buffers.sv",
    "rtl/wc_slot_control.sv",
    "rtl/wc_solve_stage.sv",
    "rtl/wc_solver_divider.sv",
    "rtl/wc_solver_peak.sv",
    "rtl/wc_solver_sine.sv",
    "rtl/wc_sram_256x128.sv",
    "rtl/wc_sram_256x64.sv",
    "rtl/wc_tap_position.sv",
    "rtl/wc_tap_window.sv",
    "rtl/wc_trs_correlator.sv",
    "rtl/westerly_chest.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lite_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "westerly_chest_tb",
    "files": [
      "tb/westerly_chest_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +seed=1",
      "+case=registers +seed=2",
      "+case=prb1_dmrs4 +seed=3 +then=complete_slot",
      "+case=prb69_dmrs1 +seed=4",
      "+case=handshake +seed=5",
      "+case=dmrs_first +seed=6",
      "+case=singular +seed=7",
      "+case=trs_burst +seed=8 +then=solver_snapshot",
      "+case=config_mid +seed=9 +then=config_snapshot",
      "+case=buffers +seed=10",
      "+case=resets +seed=11 +then=axil_resets",
      "+case=malformed +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/westerly_chest_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/westerly_chest.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
