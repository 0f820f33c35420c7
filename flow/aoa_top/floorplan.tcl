source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/aoa_top/setup.tcl
set build $::env(BUILD_DIR)

# NETLIST
read_lefs $blocks
read_libs slow $blocks
read_verilog $build/synth.v
link_design $design
read_sdc $func_sdc

# OUTLINE
# The four partitions stand in a row along the south edge, which sets the width. The
# height adds the top's band, sized so that its cells and RAMs fill the core less the
# partitions at the target utilization.
set partitions [lmap index {0 1 2 3} { find_macro u_part$index }]
set cov_rams [list [find_macro u_cov_ram0*] [find_macro u_cov_ram1*]]
set manifold_ram [find_macro u_manifold_ram*]
set result_ram [find_macro u_result_ram*]
lassign [macro_size [lindex $partitions 0]] part_width part_height
lassign [macro_size $manifold_ram] ram_width ram_height
lassign [macro_size $result_ram] small_width small_height

set partition_area [expr {4 * $part_width * $part_height}]
set top_area [expr {([std_cell_area] + [scan_area_growth]) * $placement_growth + [macro_area] - $partition_area}]
set core_x [snap_up $core_margin 0.48]
set core_y $core_margin
set partition_gap [expr {2 * $macro_halo_x}]
set core_width [snap_up [expr {4 * $part_width + 3 * $partition_gap}] 0.48]
set core_height [snap_up [expr {($top_area / $target_utilization + $partition_area) / $core_width}] 3.78]
set band [expr {$core_height - $sample_strip - $part_height}]
if {$band < $min_band} {
    puts [format "outline: band of %.1f um raised to %.1f um" $band $min_band]
    set core_height [snap_up [expr {$sample_strip + $part_height + $min_band}] 3.78]
}
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
puts [format "outline: top cells and RAMs %.0f um2, core %.2f x %.2f um, band %.2f um" \
    $top_area $core_width $core_height [expr {$core_height - $sample_strip - $part_height}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
make_cell_tracks
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# PARTITIONS
# In a row above the sample strip, each above its own sample pins.
set part_y [snap_up [expr {$core_y + $sample_strip}] 3.78]
set part_step [expr {$part_width + $partition_gap}]
foreach part $partitions index {0 1 2 3} {
    place_block $part [snap [expr {$core_x + $index * $part_step}] 0.48] $part_y R0
}

# TOP RAMS
# On the north edge with their pins facing down to the band. From west to east: the
# descriptor intake, both covariance RAMs, the clock and reset pins at the middle of the
# edge, the manifold RAM with the APB pins beside it, the result RAM and the result pins.
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
set ram_y [snap [expr {$core_top - $ram_height}] 0.42]
set middle [expr {$die_width / 2}]
set cov0_x [snap [expr {$core_x + $descriptor_space}] 0.48]
set cov1_x [snap [expr {$cov0_x + $ram_width + $ram_gap}] 0.48]
set clock_gap_begin [expr {$cov1_x + $ram_width}]
set manifold_x [snap_up [expr {2 * $middle - $clock_gap_begin}] 0.48]
set result_x [snap [expr {$manifold_x + $ram_width + $apb_gap}] 0.48]
if {$result_x + $small_width > $core_right - $descriptor_space} {
    error "floorplan: the north RAM row does not fit in [format %.1f $core_width] um"
}
place_block [lindex $cov_rams 0] $cov0_x $ram_y R0
place_block [lindex $cov_rams 1] $cov1_x $ram_y R0
place_block $manifold_ram $manifold_x $ram_y R0
place_block $result_ram $result_x [snap [expr {$core_top - $small_height}] 0.42] R0

# ROWS AND KEEP-OUTS
# Rows stop at the side halo of every macro, which also clears the channels between
# partitions. Along y only the row that touches a macro goes, since its rail would lie
# on the macro's obstruction, so the sample strip keeps its rows under the partitions.
# The RAMs keep their pin side free of cells by a blockage instead.
cut_rows -halo_width_x $macro_halo_x -halo_width_y 1.0
foreach ram [concat $cov_rams [list $manifold_ram $result_ram]] {
    add_keepout $ram $macro_halo_x $macro_halo_y $macro_halo_x 0
}

# The sample strip is open only below each partition's sample pins, for the port
# buffers. Elsewhere the placer would drop band logic there, two millimetres from
# its neighbours.
lassign [master_pin_span [[lindex $partitions 0] getMaster] smp_*] sample_low sample_high
set strip_open $core_x
foreach part $partitions {
    set part_x [microns [[$part getBBox] xMin]]
    set column_low [expr {$part_x + $sample_low - $sample_reach}]
    if {$column_low > $strip_open} {
        odb::dbBlockage_create [ord::get_db_block] [dbu $strip_open] [dbu $core_y] [dbu $column_low] [dbu $part_y]
    }
    set strip_open [expr {$part_x + $sample_high + $sample_reach}]
}
odb::dbBlockage_create [ord::get_db_block] [dbu $strip_open] [dbu $core_y] [dbu $core_right] [dbu $part_y]

# PINS
# Samples enter on the south edge below each partition's own sample pins. Descriptors
# use the west edge of the band. The clock enters at the middle of the north edge among
# the reset, time-base and scan pins; APB pins sit between the manifold and result
# RAMs, and result pins east of the result RAM.
foreach part $partitions index {0 1 2 3} {
    set part_x [microns [[$part getBBox] xMin]]
    pin_region smp${index}_* bottom [expr {$part_x + $sample_low - 10}] [expr {$part_x + $sample_high + 10}]
}
set band_bottom [expr {$part_y + $part_height}]
pin_region {desc_*} left [expr {$band_bottom + 20}] [expr {$die_height - 20}]
place_pin -pin_name core_clk -layer Metal4 -location [list [snap $middle 0.48] $die_height] -force_to_die_boundary
pin_region {core_rst_n tbase_* scan_*} top [expr {$clock_gap_begin + 10}] [expr {$manifold_x - 10}]
pin_region {apb_*} top [expr {$manifold_x + $ram_width + 10}] [expr {$result_x - 10}]
pin_region {res_*} top [expr {$result_x + $small_width + 10}] [expr {$core_right - 10}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 20

# SCAN
# The swap comes before the grid: the kit's flops cannot be swapped once the grid is built.
swap_scan_flops $scan_enable_port
source flow/aoa_top/regions.tcl

# POWER GRID
# TopMetal2 straps run over the whole die and are fed at both ends, where the chip's
# ring meets them. They join each partition's TopMetal1 supply pins, and in the band
# TopMetal1 straps that carry the Metal1 rails. Metal5 straps cross the RAMs' Metal4
# supply pins. No strap crosses the partitions' row, which left the sample strip, the
# partitions and the band as three parts of each net. A ring round the core joins them:
# the TopMetal2 straps cross its sides, and the TopMetal1 straps run out to it.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $band_strap_width -pitch $band_strap_pitch -offset $band_strap_offset \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $die_strap_width -pitch $die_strap_pitch \
    -offset [expr {$die_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

define_pdn_grid -name partition -macro -cells {aoa_part} -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
pdngen

# DATABASE
report_design_area
write_db $build/floorplan.odb
write_def $build/floorplan.def
