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

# Register arrivals per clock and corner: mean, earliest and latest, in ns.
proc report_tree {file} {
    set out [open $file w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins [register_clock_pins $name]
        if {![llength $pins]} {
            continue
        }
        foreach scene {slow fast} {
            lassign [arrival_spread $pins $scene] low high
            puts $out [format "%-10s %-5s registers %5d mean %.3f min %.3f max %.3f spread %.3f" \
                $name $scene [llength $pins] [mean_arrival $pins $scene] $low $high [expr {$high - $low}]]
        }
    }
    close $out
    puts [read [set channel [open $file]]]
    close $channel
}

# Cell area without fill, and the part of it in hold buffers.
proc logic_cell_area {{pattern *}} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]] || ![string match $pattern [$inst getName]]} {
            continue
        }
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}

proc report_stage {dir stage} {
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cells [logic_cell_area]
    set summary [open $dir/${stage}_summary.txt w]
    puts $summary [format "cell_area_um2 %.0f" $cells]
    puts $summary [format "hold_buffer_area_um2 %.0f" [logic_cell_area hold*]]
    puts $summary [format "utilization_pct %.1f" [expr {100 * ($cells + [macro_area]) / $core_area}]]
    foreach scene {slow fast} {
        puts $summary [format "wns_%s_ns %.3f" $scene [sta::worst_slack -max -scene $scene]]
        puts $summary [format "hold_%s_ns %.3f" $scene [sta::worst_slack -min -scene $scene]]
    }
    puts $summary [format "tns_ns %.3f" [sta::total_negative_slack -max]]
    close $summary
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay max -group_path_count 20 -format end > $dir/${stage}_setup_ends.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $dir/${stage}_setup_paths.txt
    report_checks -path_delay min -group_path_count 20 -format end > $dir/${stage}_hold_ends.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_electrical.txt
}
