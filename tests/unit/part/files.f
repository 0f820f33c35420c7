+define+FUNCTIONAL
rtl/aoa_pkg.sv
rtl/lib_clock_gate.sv
rtl/lib_relay_station.sv
rtl/lib_sram_512x64.sv
rtl/lib_sram_256x32.sv
rtl/part_sine_table.sv
rtl/part_rotator.sv
rtl/part_lane.sv
rtl/part_finish.sv
rtl/part_sample_in.sv
rtl/part_tracker.sv
rtl/part_snapshot_fifo.sv
rtl/aoa_part.sv
tests/unit/part/sg13g2_slgcp_1.sv
tests/unit/part/part_tb.sv
