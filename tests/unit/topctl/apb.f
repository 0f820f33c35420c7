rtl/aoa_pkg.sv
rtl/lib_clock_gate.sv
tests/unit/common/sg13g2_slgcp_1.sv
rtl/lib_sync.sv
rtl/lib_reset_sync.sv
rtl/top_reset.sv
rtl/top_apb_regs.sv
tests/unit/topctl/apb_tb.sv
