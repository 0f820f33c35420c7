rtl/aoa_pkg.sv
rtl/lib_clock_gate.sv
tests/unit/common/sg13g2_slgcp_1.sv
rtl/top_search_cmul.sv
rtl/top_search_square.sv
rtl/top_search.sv
tests/unit/search/top_search_tb.sv
