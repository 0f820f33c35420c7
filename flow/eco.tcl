source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/scan_stitch.tcl
source flow/lib/skew.tcl
source flow/lib/detour.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/$block_name/clock.tcl
source flow/$block_name/eco.tcl
set build $::env(BUILD_DIR)

# DATABASE
read_corner_libs {slow fast} $blocks
read_db $build/routed.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_kit_parasitics {slow fast}
set_dont_use $dont_use_cells
if {[info exists eco_max_slew]} {
    set_max_transition $eco_max_slew [current_design]
}
foreach corner {slow fast} {
    read_spef -corner $corner $build/routed_$corner.spef
}

# The scan enable and the test mode are held by case analysis in both modes, so the timer
# gives their trees no slew, while sign-off holds those trees to the slew limit too (0.89 ns
# at clock gates' SCE in the top, 1.22 ns on the test mode's reset bypass between the time
# base and the time stamp). Electrical counts and their repair run with both free.
proc with_scan_enable_free {script} {
    global scan_enable_port
    set held [get_ports -quiet [list $scan_enable_port scan_mode]]
    unset_case_analysis $held
    set code [catch {uplevel 1 $script} result]
    set_case_analysis 0 $held
    return -code $code $result
}

# ROUNDS ON THE EXTRACTED WIRES
# A routed wire can be far longer than its global route: in the 2:1 partition the
# detailed router took one snapshot RAM output round the RAM (2,669 um for 150 um), four
# times over the RAM pin's 0.06 pF limit. Routing also moves the offset groups' pins by
# different amounts (0 to 0.11 ns in the top's loop group at the slow corner). Each round
# sizes the groups' cells again against the 0.15 ns window, repairs capacitance and slew
# misses and the last setup and hold misses, routes the changed nets again and extracts
# the block anew. A cell added in one round is sized again in the next, on its own
# extracted wire. The router's report of each round is eco<round>_drc.rpt.
file delete -force {*}[glob -nocomplain $build/eco*_drc.rpt]
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set electrical [with_scan_enable_free {expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}}]
    set slew_pins [with_scan_enable_free slew_violator_pins]
    set setup [expr {min([sta::worst_slack -max -scene slow], [sta::worst_slack -max -scene fast])}]
    set hold [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
    puts [format "eco: round %d, %d capacitance and slew misses, setup %+.3f ns, hold %+.3f ns" \
        $round $electrical $setup $hold]
    remove_fillers
    global_route -start_incremental
    set changed 0
    foreach {group clock pins offset} [offset_groups] {
        if {[llength $pins]} {
            incr changed [retune_offset $group $clock $pins $offset $offset_cells {slow 0.15 fast 0.15}]
        }
    }
    if {$electrical > 0} {
        with_scan_enable_free repair_design
        incr changed
    }
    if {[llength $slew_pins]} {
        incr changed [buffer_detoured_loads $slew_pins $detour_buffer_cell]
    }
    if {$setup < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
        incr changed
    }
    if {$hold < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again
        incr changed
    }
    # Named fixes of the block, where its ECO file has them.
    if {[info procs block_eco] ne ""} {
        incr changed [block_eco $round]
    }
    detailed_placement
    global_route -end_incremental
    # Cells tried and put back leave their nets to be routed again too.
    detailed_route -output_drc $build/eco${round}_drc.rpt -bottom_routing_layer $min_signal_layer \
        -top_routing_layer $max_signal_layer
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    write_def $build/final.def
    extract_corners $build/final.def $build/final $blocks
    if {$changed == 0} {
        break
    }
}
puts [format "eco: %d capacitance and %d slew misses, setup %+.3f ns, hold %+.3f ns after the rounds" \
    {*}[with_scan_enable_free {list [sta::max_capacitance_violation_count] [sta::max_slew_violation_count]}] \
    [expr {min([sta::worst_slack -max -scene slow], [sta::worst_slack -max -scene fast])}] \
    [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]]

# FINAL VIEWS
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
report_tree $build/final_tree.txt
report_stage $build final
