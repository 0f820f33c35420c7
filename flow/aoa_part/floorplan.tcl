source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/aoa_part/setup.tcl
set build $::env(BUILD_DIR)

# NETLIST
read_lefs $blocks
read_libs slow $blocks
read_verilog $build/synth.v
link_design $design
read_sdc $func_sdc

# OUTLINE
# The width is the one that the die's 2:1 outline asks of four partitions in a row, and
# holds at least one 512x64 RAM beside a pin column. The height follows from the placed
# area at the target utilization: cells after the scan swap, grown by what placement
# adds, plus the RAMs.
set chunk_ram [find_macro u_chunk_ram*]
set state_ram [find_macro u_state_ram*]
set snap_ram [find_macro u_snap_ram*]
lassign [macro_size $chunk_ram] ram_width ram_height
lassign [macro_size $snap_ram] snap_width snap_height

set cell_area [std_cell_area]
set scan_growth [scan_area_growth]
set placed_area [expr {($cell_area + $scan_growth) * $placement_growth + [macro_area]}]
set core_width [snap_up [expr {max($ram_width + $pin_column, $outline_width)}] 0.48]
set core_height [snap_up [expr {$placed_area / $target_utilization / $core_width}] 3.78]
set core_x [snap_up $core_margin 0.48]
set core_y $core_margin
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
puts [format "outline: cells %.0f um2, scan %.0f um2, placed %.0f um2, core %.2f x %.2f um" \
    $cell_area $scan_growth $placed_area $core_width $core_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
make_cell_tracks
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# MACROS
# Chunk RAM on the south edge, turned so that its pins face up, east-aligned to leave
# the west column for the sample ports. State RAM on the north edge with its pins
# facing down, west-aligned to leave the east column for the north pins. Snapshot RAM
# on the east edge, below the state RAM's pin field.
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
place_block $chunk_ram [snap [expr {$core_right - $ram_width}] 0.48] $core_y MX
place_block $state_ram $core_x [snap [expr {$core_top - $ram_height}] 0.42] R0
place_block $snap_ram [snap [expr {$core_right - $snap_width}] 0.48] \
    [snap [expr {$core_top - $ram_height - $pin_field_gap - $snap_height}] 0.42] R0
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# PINS
# Samples enter on the south edge in the west column. The clock, reset, scan and both
# links leave on the north edge in the east column, with the clock pin in its middle.
set east_column [expr {$die_width - $core_x - $pin_column}]
place_pin -pin_name core_clk -layer Metal4 \
    -location [list [snap [expr {$east_column + $pin_column / 2}] 0.48] $die_height] -force_to_die_boundary
pin_region {smp_*} bottom $core_x [expr {$core_x + $pin_column}]
pin_region {core_rst_n scan_* open_* snap_* chunk_tick} top $east_column [expr {$die_width - $core_x}]
place_pins -hor_layers Metal3 -ver_layers $pin_layers -corner_avoidance $core_x

# SCAN
# The swap comes before the grid: the kit's flops cannot be swapped once the grid is built.
swap_scan_flops $scan_enable_port

# POWER GRID
# Metal1 rails join TopMetal1 straps, which are the partition's supply pins. Metal5
# straps cross the SRAMs' Metal4 supply pins and join the same TopMetal1 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# DATABASE
report_design_area
write_db $build/floorplan.odb
write_def $build/floorplan.def
