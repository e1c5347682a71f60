{
  "top": "motion_search",
  "files": [
    "rtl/ms_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_wrapper.sv",
    "rtl/block_staging.sv",
    "rtl/row_registers.sv",
    "rtl/search_column.sv",
    "rtl/vector_cost.sv",
    "rtl/column_array.sv",
    "rtl/compare_tree.sv",
    "rtl/synchronizer.sv",
    "rtl/config_loader.sv",
    "rtl/current_ingress.sv",
    "rtl/current_store.sv",
    "rtl/event_counter.sv",
    "rtl/event_counters.sv",
    "rtl/march_bist.sv",
    "rtl/output_merger.sv",
    "rtl/partition_retiming.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_core_port.sv",
    "rtl/ring_node.sv",
    "rtl/row_scheduler.sv",
    "rtl/output_port.sv",
    "rtl/prediction_unit.sv",
    "rtl/search_control.sv",
    "rtl/window_store.sv",
    "rtl/search_partition.sv",
    "rtl/strip_broadcast.sv",
    "rtl/strip_buffer.sv",
    "rtl/strip_ingress.sv",
    "rtl/motion_search.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_motion_search",
    "files": [
      "model/ms_model_pkg.sv",
      "tb/tb_stimulus_pkg.sv",
      "tb/tb_motion_search.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 22,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=vectors",
      "+test=edges",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=counters",
      "+test=lambda",
      "+test=bist",
      "+test=bist_fault",
      "+test=test_mode_reset",
      "+test=late_partition"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ms_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "search_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/motion_search/config.mk",
    "sdc": [
      "constraints/motion_search/flow.sdc"
    ]
  },
  "goal": {
    "figure": "mb_cycles_at_32_columns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
