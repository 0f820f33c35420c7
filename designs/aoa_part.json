{
  "top": "aoa_part",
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
    "rtl/aoa_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "part_bench",
    "files": [
      "tb/part_bench.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=random +seed=1",
      "+case=exhaust",
      "+case=exhaust +seed=2 +ready=100",
      "+case=manifold",
      "+case=timebase",
      "+case=low_bits",
      "+case=resets +reset=37 +seed=1",
      "+case=resets +reset=5 +seed=2 +reset_words=30",
      "+case=part_held",
      "+case=part_exact",
      "+case=part_raise"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aoa_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/aoa_part/setup.tcl",
    "sdc": [
      "constraints/aoa_part_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
