source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/scan_stitch.tcl
source flow/lib/ties.tcl
source flow/lib/spares.tcl
source flow/lib/gates.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set build $::env(BUILD_DIR)

# DATABASE
read_libs slow $blocks
read_db $build/floorplan.odb
read_sdc $func_sdc
set_kit_parasitics
set_dont_use $dont_use_cells

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# The density leaves a margin over the cells' share of the free rows, so that repair
# finds room near the paths that it buffers.
set density [expr {min(0.92, [free_row_utilization] + $density_margin)}]
puts [format "placement density %.3f" $density]
# A floorplan that seeded the cells' places (the top's unit regions) is kept as the start.
set seeded 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        incr seeded
    }
}
if {$seeded > 0} {
    puts "placement starts from $seeded seeded cells"
    global_placement -timing_driven -skip_initial_place -density $density
} else {
    global_placement -timing_driven -density $density
}

# CLOCK GATES
place_gates_beside_banks

# SPARE CELLS
# Placed on their grid before the chains are stitched, so that the spare flops join the
# core clock's chains. The detailed placement below legalizes them with the rest.
insert_spares -clock core_clk -enable $scan_enable_port

# SCAN CHAINS
# Stitched by location once the flops have their places, before repair buffers the
# scan enable's loads.
stitch_scan_chains -enable $scan_enable_port -chains $scan_chains \
    -late_inputs $scan_late_inputs -late_registers $scan_late_registers

# TIE CELLS
split_tie_nets

# Sign-off wants a buffer at every port, and repair would take some out on late paths.
set_dont_touch [get_cells [port_buffers]]

# REPAIR
# Length repair buffers long wires with the smallest buffer, and a one-cycle link across
# the band then reads over 3 ns of them, which the clock stage mends by sizing. Setup
# repair here sizes them already, so that placement predicts the routed slack.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_placed $build
report_gate_spread $build/gates_placed.txt
write_db $build/placed.odb
write_def $build/placed.def
