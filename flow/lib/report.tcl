# REPORTS

# Standard-cell area over the area of the rows that macros and halos leave free.
proc free_row_utilization {} {
    set block [ord::get_db_block]
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + [microns [$box dx]] * [microns [$box dy]]}]
    }
    return [expr {[std_cell_area] / $rows}]
}

# Cells and macros over the core, as sign-off counts utilization.
proc core_utilization {} {
    set core [[ord::get_db_block] getCoreArea]
    set area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    return [expr {([std_cell_area] + [macro_area]) / $area}]
}

proc report_placed {dir} {
    set summary [open $dir/place_summary.txt w]
    puts $summary [format "cell_area_um2 %.0f" [std_cell_area]]
    puts $summary [format "macro_area_um2 %.0f" [macro_area]]
    puts $summary [format "utilization_pct %.1f" [expr {100 * [core_utilization]}]]
    puts $summary [format "wns_ns %.3f" [sta::worst_slack -max]]
    puts $summary [format "tns_ns %.3f" [sta::total_negative_slack -max]]
    close $summary
    report_design_area
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 20 -format end > $dir/place_setup_ends.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $dir/place_setup_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/place_electrical.txt
}
