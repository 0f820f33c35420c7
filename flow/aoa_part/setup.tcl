# DESIGN
set design aoa_part
set func_sdc constraints/aoa_part_func.sdc
set shift_sdc constraints/aoa_part_shift.sdc
set blocks {}

# FLOORPLAN
set target_utilization 0.62
set placement_growth 1.035     ;# port buffers and repair after synthesis, as measured
set core_margin 3.78           ;# one row between the core and the die edge
set pin_column 150.0           ;# west: sample pins and port registers; east: north pins
set outline_width 1097.28      ;# core width that gives the die its 2:1 outline
set macro_halo_x 10.0
set macro_halo_y 20.0          ;# pin edges face along y
set pin_field_gap 60.0         ;# state RAM pins to snapshot RAM

# SCAN
# One chain a scan port bit, cut from the serpentine of each clock's flops. The sample
# capture registers are clocked late (port offset group), so they lead their chains.
set scan_enable_port scan_en
set scan_chains {core_clk {0 1 2 3 4 5 6 7 8 9 10}}
set scan_late_inputs {smp_*}
set scan_late_registers {}

# POWER GRID
set rail_width 0.44
set top_strap_width 2.2        ;# TopMetal1, the partition's supply pins
set top_strap_pitch 75.6
set top_strap_offset 13.6
set sram_strap_width 2.0       ;# Metal5 over the SRAMs' Metal4 supply pins
set sram_strap_pitch 20.0

# ROUTING
set pin_layers {Metal2 Metal4}
set min_signal_layer Metal2    ;# Metal1 only within cells
set max_signal_layer Metal5

# PLACEMENT
set density_margin 0.10
set max_wire_length 800.0      ;# repair buffers longer wires

# CLOCK TREE
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_leaf_buffer sg13g2_buf_4
set tree_cluster_size 8        ;# the kit's fanout limit holds on clocks too
set tree_skew_limit 0.6
set insertion_limit 2.7
set offset_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set offset_max_slew 0.20      ;# ns at the slow corner, worst clock pin below an offset cell
# Share of the 0.15 ns that each group is tuned to, per corner. An offset here comes out
# at about 0.4 of its slow value at the fast corner, so both corners meet the window only
# with the slow offset beyond its intended value. Equal shares balance the two errors,
# where a tighter slow share left the fast corner 0.141 ns off before routing.
set offset_allowance {sram {slow 0.15 fast 0.15} port {slow 0.15 fast 0.15}}
set hold_margin 0.1            ;# SRAM inputs need it at sign-off

# GLOBAL ROUTING
# Lower layers keep room for the cells' pins, which also shortens detailed routing.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin 10
set route_slack_limit 0.3      ;# worst setup slack at global route that detailed routing starts from

# FILL
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set detour_buffer_cell sg13g2_buf_8 ;# on a wire routed round an SRAM (flow/lib/detour.tcl)
