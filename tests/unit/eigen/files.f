rtl/aoa_pkg.sv
rtl/lib_clock_gate.sv
tests/unit/common/sg13g2_slgcp_1.sv
rtl/top_eigen_mult.sv
rtl/top_eigen_cmul.sv
rtl/top_eigen.sv
tests/unit/eigen/top_eigen_tb.sv
