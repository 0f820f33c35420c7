# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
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

# SCAN PORTS
# The tester drives and strobes the chains at 40% of the shift period.
set_input_delay {*}$core -max 16.0 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 16.0 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0.0 [get_ports scan_out[*]]

# FUNCTIONAL PORTS
# They carry no data in shift, but keep the same share so that every path is timed. The
# samples come from the same drivers in every mode, so they keep their functional
# minimum of 1.0 ns, which pays the hold of their late-clocked capture registers.
set samples [get_ports {smp_valid smp_chan[*] smp_i[*] smp_q[*]}]
set_input_delay {*}$core -max 16.0 $samples
set_input_delay {*}$core -min 1.0 $samples
set other_inputs [get_ports {open_valid open_data[*] snap_ready core_rst_n}]
set other_outputs [get_ports {open_ready snap_valid snap_data[*] chunk_tick}]
set_input_delay {*}$core -max 16.0 $other_inputs
set_input_delay {*}$core -min 0.0 $other_inputs
set_output_delay {*}$core -max 16.0 $other_outputs
set_output_delay {*}$core -min 0.0 $other_outputs
