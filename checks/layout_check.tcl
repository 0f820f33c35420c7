source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/scan_stitch.tcl
source flow/lib/skew.tcl
source flow/lib/spares.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/$block_name/clock.tcl
set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# SOURCES
# A top outside the build folder names its partition's folder, since the setup looks for
# it beside the top.
set part_views [setting PART_BUILD {}]
if {$part_views ne "" && [llength $blocks]} {
    set blocks [lmap block $blocks {dict map {view file} $block {file join $part_views [file tail $file]}}]
    set part_build $part_views
}
# Each detailed route reports what is left in the whole layout after it, so the last report
# is the final layout's: the last ECO round's, or the route stage's without ECO rounds.
set eco_reports [lsort -dictionary [glob -nocomplain $build/eco*_drc.rpt]]
set drc_reports [setting LAYOUT_DRC [expr {[llength $eco_reports] ? [lindex $eco_reports end] : "$build/route_drc.rpt"}]]
set slack_source [setting LAYOUT_SLACK summary]   ;# or timer: the worst slack of the database as read here
set spares_used [setting LAYOUT_SPARES_USED {}]    ;# a list whose lines start with the spare cells a change took

# LIMITS
set offset_limit 0.15
set hold_area_limit 0.02
set channel_limit 30.0
set spare_reach_limit 150.0    ;# um from any register to the nearest full spare cluster
set spare_spread_limit 40.0    ;# um from a cluster's centre to any of its cells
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
    set missing [lmap report $drc_reports {expr {[file exists $report] ? [continue] : $report}}]
    if {[llength $missing]} {
        check "drc" 0 "router DRC report [lindex $missing 0] is missing"
    } else {
        set drc_count 0
        foreach file $drc_reports {
            set handle [open $file]
            incr drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
            close $handle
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
# The ECO stage's figures, taken at each corner with its extracted parasitics. A layout
# that a later change edited is timed here instead, on the database and parasitics read
# above.
set summary $build/${stage}_summary.txt
set figures [dict create]
if {$slack_source eq "timer"} {
    set summary "the timer"
    foreach corner $corners {
        dict set figures wns_${corner}_ns [format %.3f [sta::worst_slack -max -scene $corner]]
        dict set figures hold_${corner}_ns [format %.3f [sta::worst_slack -min -scene $corner]]
    }
} elseif {$slack_source ne "summary"} {
    error "layout check: LAYOUT_SLACK is $slack_source, not summary or timer"
} elseif {[file exists $summary]} {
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
        set intended [offset_at $offset $corner]
        set realized [lmap pin $pins {expr {[pin_clock_arrival $pin $corner] - $mean}}]
        set low [tcl::mathfunc::min {*}$realized]
        set high [tcl::mathfunc::max {*}$realized]
        set worst [expr {max(abs($low - $intended), abs($high - $intended))}]
        check "offset-$group-$corner" [expr {$worst <= $offset_limit}] [format "%-5s %-4s %3d pins, offset %+.3f to %+.3f ns, intended %+.3f, worst error %.3f ns" \
            $group $corner [llength $pins] $low $high $intended $worst]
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
# FLAT SKEW
# The core clock is one domain over both levels. A partition's registers arrive at its
# clock pin's arrival plus their own arrival from that pin, as its view stage measured
# them. The sample capture registers are judged against the top's mean, from which the
# sample ports' budgets count.
if {[llength [info procs partition_clock_pins]]} {
    set top_pins [register_clock_pins core_clk]
    set top_plain [lmap pin $top_pins {expr {$pin in $group_pins ? [continue] : $pin}}]
    foreach corner $corners {
        set arrivals [partition_arrivals $corner]
        set registers [dict get $arrivals registers]
        set port [dict get $arrivals port]
        lassign [arrival_spread $top_plain $corner] low high
        set top_mean [mean_arrival $top_pins $corner]
        set port_low 1e9
        set port_high -1e9
        foreach pin [partition_clock_pins] {
            set arrival [pin_clock_arrival $pin $corner]
            set low [expr {min($low, $arrival + [dict get $registers low])}]
            set high [expr {max($high, $arrival + [dict get $registers high])}]
            set port_low [expr {min($port_low, $arrival + [dict get $port low] - $top_mean)}]
            set port_high [expr {max($port_high, $arrival + [dict get $port high] - $top_mean)}]
        }
        check "skew-flat-core_clk-$corner" [expr {$high - $low <= $tree_skew_limit}] [format "core_clk   %-4s flat skew %.3f ns over both levels, %.3f to %.3f ns (limit %.2f)" \
            $corner [expr {$high - $low}] $low $high $tree_skew_limit]
        set intended [dict get $port offset]
        set worst [expr {max(abs($port_low - $intended), abs($port_high - $intended))}]
        check "offset-port-flat-$corner" [expr {$worst <= $offset_limit}] [format "port  %-4s %3d pins a partition, offset %+.3f to %+.3f ns from the top's mean, intended %+.2f, worst error %.3f ns" \
            $corner [dict get $port count] $port_low $port_high $intended $worst]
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

# SPARE CELLS
# Cells named spare_COLUMN_ROW_* form one cluster. A cluster is full when it holds every
# cell of the mix in flow/lib/spares.tcl with its tie cells. Its cells must also stay
# together and tied as inserted, and all but the flops kept from repair.
set expected [dict create]
foreach name [spare_cluster_masters] {
    dict incr expected $name
}
set clusters [dict create]
set kinds [dict create]
set spare_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster]} {
        continue
    }
    set master [[$inst getMaster] getName]
    dict lappend clusters $cluster $inst
    dict incr kinds $master
    set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
}
puts [format "%-18s %6s %8s" cell count cluster]
foreach name [lsort [dict keys $expected]] {
    set count [expr {[dict exists $kinds $name] ? [dict get $kinds $name] : 0}]
    puts [format "%-18s %6d %8d" $name $count [dict get $expected $name]]
}
foreach name [lsort [dict keys $kinds]] {
    if {![dict exists $expected $name]} {
        puts [format "%-18s %6d %8s" $name [dict get $kinds $name] none]
    }
}

# Spare cells that a metal-only change took are logic now. They are held to their
# cluster and kept from repair, but no longer tied, and their cluster is no longer full.
set used [dict create]
set faults {}
if {$spares_used ne "" && ![file exists $spares_used]} {
    lappend faults "the list of taken spare cells $spares_used is missing"
} elseif {$spares_used ne ""} {
    set handle [open $spares_used]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(spare_\d+_\d+_\S+)} $line -> name]} {
            dict set used $name 1
            if {[[ord::get_db_block] findInst $name] eq "NULL"} {
                lappend faults "$name of $spares_used is not in the layout"
            }
        }
    }
    close $handle
    if {![dict size $used]} {
        lappend faults "$spares_used lists no spare cell"
    }
}

set full {}
set taken {}
set incomplete {}
dict for {cluster insts} $clusters {
    set count [dict create]
    set xs {}
    set ys {}
    foreach inst $insts {
        dict incr count [[$inst getMaster] getName]
        lassign [scan_center $inst] x y
        lappend xs $x
        lappend ys $y
    }
    if {[lsort -stride 2 $count] ne [lsort -stride 2 $expected]} {
        lappend incomplete $cluster
        continue
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {[llength [lmap inst $insts {expr {[dict exists $used [$inst getName]] ? $inst : [continue]}}]]} {
        lappend taken [list $cluster $x $y]
    } else {
        lappend full [list $cluster $x $y]
    }

    # Together, kept from repair, tied within the fanout, flops on the core clock
    foreach inst $insts {
        set name [$inst getName]
        set master [$inst getMaster]
        lassign [scan_center $inst] cell_x cell_y
        if {[microns [expr {hypot($cell_x - $x, $cell_y - $y)}]] > $spare_spread_limit} {
            lappend faults "$name lies [format %.0f [microns [expr {hypot($cell_x - $x, $cell_y - $y)}]]] um from its cluster"
        }
        if {[spare_is_flop $master]} {
            if {[scan_clock_root [$inst findITerm CLK]] ne "core_clk"} {
                lappend faults "$name is clocked from [scan_clock_root [$inst findITerm CLK]]"
            }
        } elseif {![$inst isDoNotTouch]} {
            lappend faults "$name is not kept from repair"
        }
        if {[dict exists $used $name]} {
            set still_tied 1
            foreach tied [spare_tied_pins $master] {
                set net [[$inst findITerm [lindex $tied 0]] getNet]
                set driver [expr {$net eq "NULL" ? "NULL" : [scan_driver $net]}]
                if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    set still_tied 0
                }
            }
            if {$still_tied} {
                lappend faults "$name is listed as taken but still tied"
            }
            continue
        }
        foreach tied [spare_tied_pins $master] {
            lassign $tied pin level
            set net [[$inst findITerm $pin] getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [scan_driver $net]}]
            set tie [expr {$level eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie ||
                    ![string match ${cluster}_* [[$driver getInst] getName]]} {
                lappend faults "$name/$pin is not tied $level in its cluster"
            } elseif {[llength [$net getITerms]] - 1 > $spare_tie_fanout} {
                lappend faults "[$net getName] holds [expr {[llength [$net getITerms]] - 1}] loads"
            }
        }
    }
}
set faults [lsort -unique $faults]
set spare_count [tcl::mathop::+ 0 {*}[dict values $kinds]]
check "spares-clusters" [expr {[llength $full] > 0 && ![llength $incomplete]}] [format "spare clusters: %d full, %d incomplete %s (%d cells, %.0f um2)%s" \
    [llength $full] [llength $incomplete] [lrange $incomplete 0 4] $spare_count $spare_area \
    [expr {[dict size $used] ? ", [llength $taken] with [dict size $used] cells taken" : ""}]]
check "spares-cells" [expr {![llength $faults]}] [format "spare cells: %d faults %s" [llength $faults] [lrange $faults 0 2]]

# Registers are the flops outside the clusters. A partition's registers are measured at
# its own level.
proc spare_reach {clusters} {
    set worst 0.0
    set worst_register {}
    set sum 0.0
    set registers 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![spare_is_flop $master] || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [scan_center $inst] x y
        set nearest 1e30
        foreach cluster $clusters {
            set nearest [expr {min($nearest, hypot([lindex $cluster 1] - $x, [lindex $cluster 2] - $y))}]
        }
        set nearest [microns $nearest]
        set sum [expr {$sum + $nearest}]
        incr registers
        if {$nearest > $worst} {
            set worst $nearest
            set worst_register [format "%s at (%.1f, %.1f)" [$inst getName] [microns $x] [microns $y]]
        }
    }
    list $registers [expr {$registers ? $sum / $registers : 0}] $worst $worst_register
}

# A metal-only change keeps the clusters where the base layers put them, so its reach is
# judged on the clusters as placed. The reach to clusters with no cell taken is printed
# and not judged, since only a new base layout can restore it.
if {[dict size $used]} {
    lassign [spare_reach $full] registers mean worst worst_register
    puts [format "spare reach after the change: %d registers, nearest cluster with no cell taken %.1f um on average, %.1f um at worst (%s; not judged)" \
        $registers $mean $worst $worst_register]
    lassign [spare_reach [concat $full $taken]] registers mean worst worst_register
    set reached "cluster as placed"
} else {
    lassign [spare_reach $full] registers mean worst worst_register
    set reached "full cluster"
}
check "spares-distance" [expr {$registers > 0 && $worst <= $spare_reach_limit}] [format "spare reach: %d registers, nearest %s %.1f um on average, %.1f um at worst (%s; limit %.0f)" \
    $registers $reached $mean $worst $worst_register $spare_reach_limit]

# UTILIZATION AND CHANNELS
# Channels are the gaps between hardened blocks that stand side by side.
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), %.1f%% without the spare cells" \
    [expr {100 * ($cells + [macro_area]) / $core_area}] $cells [macro_area] $core_area \
    [expr {100 * ($cells - $spare_area + [macro_area]) / $core_area}]]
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
