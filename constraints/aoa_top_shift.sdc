# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
create_clock -name tbase_clk -period 40.0 [get_ports tbase_clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift: every flop takes its scan input, the clock gates are held open and the
# internal resets are held off.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_fanout 8 [current_design]
# The functional data slew limit, since shift runs on the same nets.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_pclk]
set tbase [at_mean_arrival tbase_clk]

# SCAN PORTS
# Each chain stays in one clock domain: bits 0 to 57 shift on the core clock, bit 58 on
# the APB clock and bit 59 on the time-base clock. The tester drives and strobes them
# at 40% of the shift period.
set core_bits {}
for {set bit 0} {$bit < 58} {incr bit} {
    lappend core_bits $bit
}
set core_scan_in [get_ports [lmap bit $core_bits {string cat "scan_in\[$bit\]"}]]
set core_scan_out [get_ports [lmap bit $core_bits {string cat "scan_out\[$bit\]"}]]
set_input_delay {*}$core -max 16.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 16.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max 16.0 [get_ports scan_in[58]]
set_input_delay {*}$apb -min 0.0 [get_ports scan_in[58]]
set_output_delay {*}$apb -max 16.0 [get_ports scan_out[58]]
set_output_delay {*}$apb -min 0.0 [get_ports scan_out[58]]
set_input_delay {*}$tbase -max 16.0 [get_ports scan_in[59]]
set_input_delay {*}$tbase -min 0.0 [get_ports scan_in[59]]
set_output_delay {*}$tbase -max 16.0 [get_ports scan_out[59]]
set_output_delay {*}$tbase -min 0.0 [get_ports scan_out[59]]

# FUNCTIONAL PORTS
# They carry no data in shift, but keep the same share so that every path is timed. The
# samples come from the same drivers in every mode, so they keep their functional
# minimum of 1.0 ns, which pays the hold of the partitions' late-clocked capture
# registers.
set samples [get_ports {smp0_* smp1_* smp2_* smp3_*}]
set_input_delay {*}$core -max 16.0 $samples
set_input_delay {*}$core -min 1.0 $samples
set core_inputs [get_ports {desc_valid desc_data[*] res_ready}]
set core_outputs [get_ports {desc_ready desc_chunk[*] res_valid res_data[*]}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 16.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 16.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs
set_input_delay {*}$tbase -max 16.0 [get_ports tbase_sync]
set_input_delay {*}$tbase -min 0.0 [get_ports tbase_sync]

# RESETS
# The resets are asynchronous and reach only synchronizers. Shift holds the
# internal resets off, but the synchronizer wires keep their bound.
set resets [get_ports {core_rst_n apb_presetn tbase_rst_n}]
set_max_delay 40.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CROSSINGS
# The functional crossings between the three clocks keep their synchronizers in shift.
# Each is bounded by one shift period. No handshake runs while every flop takes its scan
# input, so the held data needs no tighter bound here.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks tbase_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tbase_clk] -to [get_clocks core_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tbase_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tbase_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
