# CLOCKS
create_clock -name core_clk -period 7.8125 [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: the scan enable and the scan mode are held low, so the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_fanout 8 [current_design]
# Data slew stays under a tenth of the period and near the slew range that the
# library's tables characterize densely. Clock pins are held tighter by the tree.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# SAMPLE PORTS, SOUTH
# The top's 5.1 ns budget plus its port buffer and the short wire from the south pins.
set samples [get_ports {smp_valid smp_chan[*] smp_i[*] smp_q[*]}]
set_input_delay {*}$core -max 5.3 $samples
set_input_delay {*}$core -min 1.0 $samples

# LINKS AND RESET, NORTH
# The open and snapshot links, the chunk tick and the reset fan-out start and end on
# registers at both levels. Each side gets half the period after the setup uncertainty
# and 0.35 ns of variation on the clock branches that the two registers do not share.
set link_inputs [get_ports {open_valid open_data[*] snap_ready core_rst_n}]
set link_outputs [get_ports {open_ready snap_valid snap_data[*] chunk_tick}]
set_input_delay {*}$core -max 4.0 $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max 4.0 $link_outputs
set_output_delay {*}$core -min 0.0 $link_outputs

# SCAN PORTS
# They carry no data in functional mode: the scan enable is held low, which turns the
# flops' scan inputs off. The delays only keep every port constrained, at 40% of the period.
set_input_delay {*}$core -max 3.0 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 3.0 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0.0 [get_ports scan_out[*]]
