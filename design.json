{
  "top": "pcl_top",
  "files": [
    "rtl/common/pcl_clamp_and.v",
    "rtl/common/pcl_clamp_or.v",
    "rtl/common/pcl_clock_gate.v",
    "rtl/common/pcl_reset_sync.v",
    "rtl/common/pcl_sram_2048x39.v",
    "rtl/common/pcl_sram_256x64.v",
    "rtl/common/pcl_sync.v",
    "rtl/lane/pcl_fetcher.v",
    "rtl/lane/pcl_intersect.v",
    "rtl/lane/pcl_lane.v",
    "rtl/lane/pcl_lane_bist.v",
    "rtl/lane/pcl_lane_context.v",
    "rtl/lane/pcl_lane_output.v",
    "rtl/lane/pcl_lane_table.v",
    "rtl/lane/pcl_list_fifo.v",
    "rtl/lane/pcl_walker.v",
    "rtl/top/pcl_apb.v",
    "rtl/top/pcl_check_pipe.v",
    "rtl/top/pcl_control.v",
    "rtl/top/pcl_dispatch.v",
    "rtl/top/pcl_fifo.v",
    "rtl/top/pcl_ingress.v",
    "rtl/top/pcl_lane_clamp.v",
    "rtl/top/pcl_match_output.v",
    "rtl/top/pcl_result_port.v",
    "rtl/top/pcl_retire.v",
    "rtl/top/pcl_round_robin.v",
    "rtl/top/pcl_rule_check.v",
    "rtl/top/pcl_slot_table.v",
    "rtl/top/pcl_table_loader.v",
    "rtl/top/pcl_top.v",
    "rtl/top/pcl_top_bist.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcl_tb",
    "files": [
      "tb/pcl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=two_lanes",
      "+test=stalls",
      "+test=tables",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=lane_reset",
      "+test=min_resets +seed=3",
      "+test=min_resets +seed=8",
      "+test=refused",
      "+test=mbist",
      "+test=power_on"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pcl_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "pcl_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/setup.tcl",
    "sdc": [
      "constraints/pcl_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_header",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
