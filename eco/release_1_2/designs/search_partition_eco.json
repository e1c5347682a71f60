{
  "top": "search_partition",
  "files": [
    "build/eco/rtl/ms_pkg.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_wrapper.sv",
    "build/eco/rtl/row_registers.sv",
    "build/eco/rtl/search_column.sv",
    "build/eco/rtl/vector_cost.sv",
    "build/eco/rtl/column_array.sv",
    "build/eco/rtl/compare_tree.sv",
    "build/eco/rtl/synchronizer.sv",
    "build/eco/rtl/current_store.sv",
    "build/eco/rtl/event_counter.sv",
    "build/eco/rtl/event_counters.sv",
    "build/eco/rtl/march_bist.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/ring_core_port.sv",
    "build/eco/rtl/ring_node.sv",
    "build/eco/rtl/output_port.sv",
    "build/eco/rtl/prediction_unit.sv",
    "build/eco/rtl/search_control.sv",
    "build/eco/rtl/window_store.sv",
    "build/eco/rtl/search_partition.sv"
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
      "build/eco/rtl/block_staging.sv",
      "build/eco/rtl/config_loader.sv",
      "build/eco/rtl/current_ingress.sv",
      "build/eco/rtl/output_merger.sv",
      "build/eco/rtl/partition_retiming.sv",
      "build/eco/rtl/row_scheduler.sv",
      "build/eco/rtl/strip_broadcast.sv",
      "build/eco/rtl/strip_buffer.sv",
      "build/eco/rtl/strip_ingress.sv",
      "build/eco/rtl/motion_search.sv",
      "build/eco/model/ms_model_pkg.sv",
      "build/eco/tb/tb_stimulus_pkg.sv",
      "build/eco/tb/tb_motion_search.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 22,
    "timescale": "1ns/1ps",
    "instance": "dut.u_partition0",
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
  "model": "build/eco/model/ms_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/search_partition/config.mk",
    "sdc": [
      "constraints/search_partition/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
