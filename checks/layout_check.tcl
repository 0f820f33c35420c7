source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/scan_stitch.tcl
source flow/lib/skew.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/$block_name/clock.tcl
set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]

# LIMITS
set offset_limit 0.15
set hold_area_limit 0.02
set channel_limit 30.0
set corners {slow fast}

# LAYOUT
read_corner_libs $corners $blocks
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_kit_parasitics $corners
if {$stage eq "final"} {
    foreach corner $corners {
        read_spef -corner $corner $build/final_$corner.spef
    }
} else {
    estimate_parasitics -placement
}

# A miss listed in signoff/pending under its key (block-layout-item, no colon) is reported
# as open and does not fail the check. A listed key that is met is only noted, because
# the routed offsets move by a few ps between runs of the same layout scripts.
set pending_keys {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)} $line -> key] && ![string match "#*" $key]} {
            lappend pending_keys $key
        }
    }
    close $handle
}
set violations 0
set open_items 0
proc check {item ok text} {
    global violations open_items pending_keys block_name
    set key "$block_name-layout-$item"
    set listed [expr {$key in $pending_keys}]
    if {$ok && $listed} {
        puts "NOTE:      $text (listed in signoff/pending as $key, but met in this run)"
    } elseif {$ok} {
        puts "ok:        $text"
    } elseif {$listed} {
        puts "OPEN:      $text (signoff/pending: $key)"
        incr open_items
    } else {
        puts "VIOLATION: $text"
        incr violations
    }
}

# ROUTING
# The router's own report lists one violation in each block of lines that it writes.
if {$stage eq "final"} {
    # Each ECO round on the extracted wires has a report of its own.
    set report $build/route_drc.rpt
    if {![file exists $report]} {
        check "drc" 0 "router DRC report $report is missing"
    } else {
        set drc_count 0
        foreach file [list $report {*}[glob -nocomplain $build/eco*_drc.rpt]] {
            if {[file exists $file]} {
                set handle [open $file]
                incr drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
                close $handle
            }
        }
        check "drc" [expr {$drc_count == 0}] "router DRC: $drc_count violations"
    }
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    check "unrouted" [expr {![llength $unrouted]}] [format "unrouted nets: %d %s" [llength $unrouted] [lrange $unrouted 0 4]]
}

# SLACK
# The ECO stage's figures, taken at each corner with its extracted parasitics.
set summary $build/${stage}_summary.txt
set figures [dict create]
if {[file exists $summary]} {
    set handle [open $summary]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)\s+(\S+)$} $line -> name value]} {
            dict set figures $name $value
        }
    }
    close $handle
}
foreach {item name} {slack-setup-slow wns_slow_ns slack-hold-slow hold_slow_ns slack-setup-fast wns_fast_ns slack-hold-fast hold_fast_ns} {
    if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
        check $item 0 "$name is missing from $summary"
    } else {
        set value [dict get $figures $name]
        check $item [expr {$value >= 0.0}] [format "%-16s %+.3f ns" $item $value]
    }
}

# SKEW SCHEDULE
# Each pin of a group against the mean of the clock's other registers, at both corners.
set group_pins {}
foreach {group clock pins offset} [offset_groups] {
    if {![llength $pins]} {
        puts "note: group $group has no members"
        continue
    }
    lappend group_pins {*}$pins
    set others [lmap pin [register_clock_pins $clock] {expr {$pin in $pins ? [continue] : $pin}}]
    foreach corner $corners {
        set mean [mean_arrival $others $corner]
        set realized [lmap pin $pins {expr {[pin_clock_arrival $pin $corner] - $mean}}]
        set low [tcl::mathfunc::min {*}$realized]
        set high [tcl::mathfunc::max {*}$realized]
        set worst [expr {max(abs($low - $offset), abs($high - $offset))}]
        check "offset-$group-$corner" [expr {$worst <= $offset_limit}] [format "%-5s %-4s %3d pins, offset %+.3f to %+.3f ns, intended %+.2f, worst error %.3f ns" \
            $group $corner [llength $pins] $low $high $offset $worst]
    }
}

# SKEW AND INSERTION DELAY
# Registers outside the offset groups, per clock. Only the core clock has a limit on
# insertion delay.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [lmap pin [register_clock_pins $name] {expr {$pin in $group_pins ? [continue] : $pin}}]
    if {![llength $pins]} {
        continue
    }
    foreach corner $corners {
        lassign [arrival_spread $pins $corner] low high
        check "skew-$name-$corner" [expr {$high - $low <= $tree_skew_limit}] [format "%-10s %-4s skew %.3f ns over %d registers (limit %.2f)" \
            $name $corner [expr {$high - $low}] [llength $pins] $tree_skew_limit]
        if {$name eq "core_clk" && $corner eq "slow"} {
            check "insertion-$name" [expr {$high <= $insertion_limit}] [format "%-10s %-4s insertion %.3f ns at the latest register (limit %.1f)" \
                $name $corner $high $insertion_limit]
        }
    }
}
if {[info exists trunk_limit]} {
    foreach pin [partition_clock_pins] {
        set arrival [pin_clock_arrival $pin slow]
        check "trunk-[lindex [split $pin /] 0]" [expr {$arrival <= $trunk_limit}] [format "trunk to %s %.3f ns (limit %.1f)" $pin $arrival $trunk_limit]
    }
}

# HOLD BUFFERS
set cells [logic_cell_area]
set hold [logic_cell_area hold*]
check "hold-buffers" [expr {$hold <= $hold_area_limit * $cells}] [format "hold buffers %.0f um2, %.2f%% of %.0f um2 of cells (limit %.0f%%)" \
    $hold [expr {100 * $hold / $cells}] $cells [expr {100 * $hold_area_limit}]]

# UTILIZATION AND CHANNELS
# Channels are the gaps between hardened blocks that stand side by side.
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * ($cells + [macro_area]) / $core_area}] $cells [macro_area] $core_area]
set parts [lsort -real -index 1 [lmap inst [block_instances] {
    expr {[[[$inst getMaster] getLib] getName] eq "aoa_part" || [[$inst getMaster] getName] eq "aoa_part" ?
        [list $inst [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]] : [continue]}
}]]
for {set index 1} {$index < [llength $parts]} {incr index} {
    set gap [expr {[lindex $parts $index 1] - [lindex $parts [expr {$index - 1}] 2]}]
    check "channel-$index" [expr {$gap <= $channel_limit}] [format "channel %s to %s %.2f um (limit %.0f)" \
        [[lindex $parts [expr {$index - 1}] 0] getName] [[lindex $parts $index 0] getName] $gap $channel_limit]
}

if {$violations} {
    puts "layout check: $violations violations"
    exit 1
}
if {$open_items} {
    puts "layout check: pass, $open_items open items listed in signoff/pending"
} else {
    puts "layout check: pass"
}
