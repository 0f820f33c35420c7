rtl/aoa_pkg.sv
rtl/lib_clock_gate.sv
tests/unit/common/sg13g2_slgcp_1.sv
rtl/lib_sram_256x32.sv
rtl/top_result_queue.sv
@SRAM@/RM_IHPSG13_1P_256x32_c2_bm_bist.v
@SRAM@/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tests/unit/topctl/queue_tb.sv
