{
  "top": "aoa_top",
  "files": [
    "rtl/aoa_pkg.sv",
    "rtl/lib_clock_gate.sv",
    "rtl/lib_relay_station.sv",
    "rtl/lib_reset_sync.sv",
    "rtl/lib_sram_256x32.sv",
    "rtl/lib_sram_512x64.sv",
    "rtl/lib_sync.sv",
    "rtl/part_finish.sv",
    "rtl/part_lane.sv",
    "rtl/part_rotator.sv",
    "rtl/part_sample_in.sv",
    "rtl/part_sine_table.sv",
    "rtl/part_snapshot_fifo.sv",
    "rtl/part_tracker.sv",
    "rtl/aoa_part.sv",
    "rtl/top_apb_regs.sv",
    "rtl/top_covariance.sv",
    "rtl/top_descriptor.sv",
    "rtl/top_eigen.sv",
    "rtl/top_eigen_cmul.sv",
    "rtl/top_eigen_mult.sv",
    "rtl/top_lowest_free.sv",
    "rtl/top_reset.sv",
    "rtl/top_result_queue.sv",
    "rtl/top_search.sv",
    "rtl/top_search_cmul.sv",
    "rtl/top_search_square.sv",
    "rtl/top_snapshot_join.sv",
    "rtl/top_time_base.sv",
    "rtl/top_timestamp.sv",
    "rtl/aoa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "apb_pclk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "tbase_clk",
      "period_ns": 31.25,
      "target_ns": 31.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "tbase_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aoa_tb",
    "files": [
      "tb/aoa_harness.sv",
      "tb/aoa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=exhaust",
      "+test=manifold",
      "+test=low_bits",
      "+test=timebase",
      "+test=begin_edge",
      "+test=core_reset +seed=1",
      "+test=domain_resets +seed=1",
      "+test=all_resets +seed=1",
      "+test=all_resets +seed=2",
      "+test=errors_clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aoa_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "aoa_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/aoa_top/setup.tcl",
    "sdc": [
      "constraints/aoa_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
