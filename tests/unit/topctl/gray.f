rtl/aoa_pkg.sv
rtl/lib_clock_gate.sv
tests/unit/common/sg13g2_slgcp_1.sv
rtl/lib_sync.sv
rtl/lib_reset_sync.sv
rtl/top_reset.sv
rtl/top_time_base.sv
rtl/top_timestamp.sv
tests/unit/topctl/gray_tb.sv
