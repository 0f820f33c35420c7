+define+FUNCTIONAL
rtl/aoa_pkg.sv
rtl/lib_sram_512x64.sv
rtl/lib_clock_gate.sv
tests/unit/common/sg13g2_slgcp_1.sv
rtl/top_snapshot_join.sv
rtl/top_covariance.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
tests/unit/cov/tb.sv
