# DESIGN
set design aoa_top
set func_sdc constraints/aoa_top_func.sdc
set shift_sdc constraints/aoa_top_shift.sdc
set part_build [file join [file dirname $::env(BUILD_DIR)] aoa_part]
set blocks [list [dict create lef $part_build/aoa_part.lef \
    slow $part_build/aoa_part_slow.lib typ $part_build/aoa_part_typ.lib fast $part_build/aoa_part_fast.lib]]

# FLOORPLAN
set target_utilization 0.64    ;# cells and RAMs over the core less the partitions
set placement_growth 1.04      ;# port buffers and repair after synthesis, as measured
set core_margin 18.90          ;# holds the supply ring
set sample_strip 22.68         ;# six rows below the partitions, five left for the sample port buffers
set sample_reach 20.0          ;# strip open beyond the partition's sample pins
set min_band 300.0             ;# RAM row and its pin field
set descriptor_space 150.0     ;# west of the covariance RAMs: descriptor intake
set ram_gap 40.0
set apb_gap 150.0              ;# APB pins between the manifold and result RAMs
set macro_halo_x 10.0           ;# also half the plain channel between partitions
set macro_halo_y 20.0

# SCAN
# The partitions hold chains 0 to 43. Loop offset registers lead their chains, because
# they are clocked late.
set scan_enable_port scan_en
set scan_chains {core_clk {44 45 46 47 48 49 50 51 52 53 54 55 56 57} apb_pclk 58 tbase_clk 59}
set scan_late_inputs {}
# Loop offset group: power-iteration stage registers whose next stage has slack.
source flow/aoa_top/loop_registers.tcl
set scan_late_registers $loop_registers

# POWER GRID
set rail_width 0.44
set ring_width 5.0             ;# TopMetal1 sides, TopMetal2 top and bottom
set ring_spacing 2.0
set ring_offset 4.5            ;# nearer, the inner ring lost its vias beside the partitions
set band_strap_width 2.2       ;# TopMetal1 in the top's own rows
set band_strap_pitch 75.6
set band_strap_offset 13.6
set sram_strap_width 2.0       ;# Metal5 over the SRAMs' Metal4 supply pins
set sram_strap_pitch 20.0
set die_strap_width 5.0        ;# TopMetal2 over the whole die, fed at both ends
set die_strap_pitch 50.0

# ROUTING
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}
set min_signal_layer Metal2
set max_signal_layer TopMetal1

# PLACEMENT
set density_margin 0.10
set max_wire_length 800.0      ;# repair buffers longer wires


# CLOCK TREE
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_leaf_buffer sg13g2_buf_4
set tree_cluster_size 8
set tree_skew_limit 0.6
set insertion_limit 5.1        ;# the top's registers, balanced to the partitions' registers
set trunk_limit 2.4            ;# to the partitions' clock pins
set offset_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set offset_max_slew 0.20      ;# ns at the slow corner, worst clock pin below an offset cell
# Share of the 0.15 ns that each group is tuned to, per corner. Routing made the loop
# group's pins later by 0.077 ns on average at the slow corner and 0.036 ns at the fast
# one (0.03 to 0.12 and 0.00 to 0.07 ns), since its delay cells drive longer wires than
# placement estimates. The group is tuned short by those means, with equal shares.
set offset_allowance {sram {slow 0.10 fast 0.15} loop {slow 0.15 fast 0.15} partition {slow 0.10 fast 0.10}}
set offset_drift {loop {slow 0.077 fast 0.036}}
set hold_margin 0.1

# GLOBAL ROUTING
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_margin 10
set route_slack_limit 0.3      ;# worst setup slack at global route that detailed routing starts from

# FILL
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set detour_buffer_cell sg13g2_buf_8 ;# on a wire routed round an SRAM (flow/lib/detour.tcl)
