rtl/aoa_pkg.sv
rtl/lib_clock_gate.sv
tests/unit/common/sg13g2_slgcp_1.sv
rtl/top_lowest_free.sv
rtl/top_descriptor.sv
tests/unit/topctl/descriptor_tb.sv
