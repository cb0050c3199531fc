{
  "top": "mlse_bank",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/mlse_clock_gate.sv",
    "rtl/mlse_sram_128x64.sv",
    "rtl/mlse_sample_writer.sv",
    "rtl/mlse_sample_reader.sv",
    "rtl/mlse_pass_scheduler.sv",
    "rtl/mlse_level_table.sv",
    "rtl/mlse_branch_metrics.sv",
    "rtl/mlse_acs_engine.sv",
    "rtl/mlse_traceback.sv",
    "rtl/mlse_reorder_store.sv",
    "rtl/mlse_output_sequencer.sv",
    "rtl/mlse_decision_path.sv",
    "rtl/mlse_detector.sv",
    "rtl/mlse_sync.sv",
    "rtl/mlse_reset_sync.sv",
    "rtl/mlse_handshake.sv",
    "rtl/mlse_register_file.sv",
    "rtl/mlse_core_control.sv",
    "rtl/mlse_target_unit.sv",
    "rtl/mlse_broadcast_pipeline.sv",
    "rtl/mlse_reset_pipeline.sv",
    "rtl/mlse_status_pipeline.sv",
    "rtl/mlse_sample_stage.sv",
    "rtl/mlse_decision_stage.sv",
    "rtl/mlse_decision_collect.sv",
    "rtl/mlse_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlse_bank_tb",
    "files": [
      "tb/mlse_tb_subcarrier.sv",
      "tb/mlse_bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=power_up+registers",
      "+test=reset_core+reset_entry+reset_target_edge+reset_edge_late",
      "+test=reset_fabric+reset_twice+reset_twice_late",
      "+test=reset_both+reset_crossed",
      "+test=reset_sweep+reset_write+reset_targets+reset_reload_time",
      "+test=disable",
      "+test=target_change+broadcast",
      "+test=memory2",
      "+test=stress",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/mlse_model.py",
  "macros": [
    "fakeram7_128x64",
    "mlse_detector"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mlse_bank/settings.tcl",
    "sdc": [
      "constraints/mlse_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
