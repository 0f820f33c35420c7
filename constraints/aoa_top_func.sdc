# CLOCKS
create_clock -name core_clk -period 7.8125 [get_ports core_clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
create_clock -name tbase_clk -period 31.25 [get_ports tbase_clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: the scan enable and the scan mode are held low, so the clock gates
# follow their enables and the internal resets act.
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
set apb [at_mean_arrival apb_pclk]
set tbase [at_mean_arrival tbase_clk]

# SAMPLE PORTS, SOUTH
set samples [get_ports {smp0_* smp1_* smp2_* smp3_*}]
set_input_delay {*}$core -max 5.1 $samples
set_input_delay {*}$core -min 1.0 $samples

# DESCRIPTORS, WEST
set_input_delay {*}$core -max 3.52 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max 3.52 [get_ports {desc_ready desc_chunk[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {desc_ready desc_chunk[*]}]

# RESULTS, NORTH
set_input_delay {*}$core -max 3.91 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 3.91 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {res_valid res_data[*]}]

# APB, NORTH
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 8.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 8.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# TIME BASE, NORTH
set_input_delay {*}$tbase -max 12.5 [get_ports tbase_sync]
set_input_delay {*}$tbase -min 0.0 [get_ports tbase_sync]

# SCAN PORTS
# They carry no data in functional mode: the scan enable is held low, which turns the
# flops' scan inputs off. The delays only keep every port constrained, at 40% of the period.
# Each bit takes the clock of its chain's flops, as in shift: bit 58 the APB clock, bit
# 59 the time-base clock, the others the core clock.
set core_bits {}
for {set bit 0} {$bit < 58} {incr bit} {
    lappend core_bits $bit
}
set core_scan_in [get_ports [lmap bit $core_bits {string cat "scan_in\[$bit\]"}]]
set core_scan_out [get_ports [lmap bit $core_bits {string cat "scan_out\[$bit\]"}]]
set_input_delay {*}$core -max 3.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max 8.0 [get_ports scan_in[58]]
set_input_delay {*}$apb -min 0.0 [get_ports scan_in[58]]
set_output_delay {*}$apb -max 8.0 [get_ports scan_out[58]]
set_output_delay {*}$apb -min 0.0 [get_ports scan_out[58]]
set_input_delay {*}$tbase -max 12.5 [get_ports scan_in[59]]
set_input_delay {*}$tbase -min 0.0 [get_ports scan_in[59]]
set_output_delay {*}$tbase -max 12.5 [get_ports scan_out[59]]
set_output_delay {*}$tbase -min 0.0 [get_ports scan_out[59]]

# RESETS
# The three resets are asynchronous and reach only synchronizers, whose release
# is retimed in each domain. The bound of one core period keeps the wires short.
set resets [get_ports {core_rst_n apb_presetn tbase_rst_n}]
set_max_delay 7.8125 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CROSSINGS
# Every crossing passes a two-flop synchronizer. The held data of the two toggle
# handshakes is taken on the core edge after the synchronized toggle, at the earliest
# 2 x 7.8125 ns after its launch. The bounds leave out clock latency, so each is that
# time less the setup uncertainty and 1.2 ns for the skew within the two domains.

# TIME BASE TO CORE
# The request toggle carries no data, and its delay only adds to the capture latency.
# Bounded by one time-base period.
set_max_delay 31.25 -ignore_clock_latency -from [get_clocks tbase_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tbase_clk] -to [get_clocks core_clk]

# Gray count into its synchronizers. With the clock skew of both domains the bits stay
# within half a core period of each other, so the core sees at most one step per sample.
set_max_delay 2.5 -ignore_clock_latency -from [get_cells {u_time_base.gray*}] \
    -to [get_cells {u_timestamp.g_gray_sync*stage1*}]

# hold_value is loaded with the request toggle and taken by capture_value 15.6 ns after
# launch at the earliest.
set_max_delay 14.0 -ignore_clock_latency -from [get_cells {u_time_base.hold_value*}] \
    -to [get_cells {u_time_base.capture_value*}]

# CORE TO TIME BASE
# The capture acknowledge toggle alone, bounded by one core period.
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tbase_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tbase_clk]

# APB TO CORE
# The request toggle carries no data. Bounded by one APB period.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]

# access_addr, access_write and access_wdata are loaded with the request toggle and used
# on the core edge after request_seen changes, 15.6 ns after launch at the earliest.
set_max_delay 14.0 -ignore_clock_latency -from [get_cells {u_apb_regs.access_*}] -to [get_clocks core_clk]

# CORE TO APB
# The acknowledge toggle and the read data. core_rdata is loaded with the toggle and taken
# into apb_prdata 40 ns after launch at the earliest, so one core period is ample.
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
