source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan_stitch.tcl
source flow/lib/skew.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/$block_name/clock.tcl
set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) ne "" ? $::env(STAGE) : "final"}]
set corners {slow fast}

# LAYOUT
read_corner_libs $corners $blocks
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_kit_parasitics

# PARASITICS
# Each corner takes its own extraction where the stage has one (maximum RC at slow,
# minimum at fast), else the stage's one nominal extraction serves both. A figure for the
# documents never comes from estimated wires, so a stage without an extraction stops here.
set figures [open $::env(FIGURES) w]
foreach corner $corners {
    set spef $build/${stage}_$corner.spef
    if {![file exists $spef]} {
        set spef $build/$design.spef
    }
    if {![file exists $spef]} {
        error "layout figures: no extraction for $stage at $corner in $build"
    }
    read_spef -corner $corner $spef
    puts $figures "parasitics $corner [file tail $spef]"
}

# OFFSET GROUPS
set group_pins {}
foreach {group clock pins offset} [offset_groups] {
    if {![llength $pins]} {
        error "layout figures: group $group has no members"
    }
    lappend group_pins {*}$pins
    set others [lmap pin [register_clock_pins $clock] {expr {$pin in $pins ? [continue] : $pin}}]
    foreach corner $corners {
        set mean [mean_arrival $others $corner]
        set realized [lmap pin $pins {expr {[pin_clock_arrival $pin $corner] - $mean}}]
        puts $figures [format "offset %s %s %d %.6f %.6f %.3f %.6f" $group $corner [llength $pins] \
            [tcl::mathfunc::min {*}$realized] [tcl::mathfunc::max {*}$realized] [offset_at $offset $corner] $mean]
    }
    foreach pin $pins {
        puts $figures "member $group $pin"
    }
}

# CLOCKS
# Registers outside the offset groups, as the skew limit counts them.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [lmap pin [register_clock_pins $name] {expr {$pin in $group_pins ? [continue] : $pin}}]
    if {![llength $pins]} {
        continue
    }
    foreach corner $corners {
        lassign [arrival_spread $pins $corner] low high
        puts $figures [format "clock %s %s %d %.6f %.6f %.6f" $name $corner [llength $pins] $low $high \
            [mean_arrival $pins $corner]]
    }
}
if {[llength [info procs partition_clock_pins]]} {
    foreach pin [partition_clock_pins] {
        foreach corner $corners {
            puts $figures [format "trunk %s %s %.6f" $pin $corner [pin_clock_arrival $pin $corner]]
        }
    }

    # Both levels as one core clock domain, and the sample capture registers against the
    # top's mean, from the partition's own arrivals.
    set top_pins [register_clock_pins core_clk]
    set top_plain [lmap pin $top_pins {expr {$pin in $group_pins ? [continue] : $pin}}]
    foreach corner $corners {
        set arrivals [partition_arrivals $corner]
        lassign [arrival_spread $top_plain $corner] low high
        set count [llength $top_plain]
        set top_mean [mean_arrival $top_pins $corner]
        set port_low 1e9
        set port_high -1e9
        foreach pin [partition_clock_pins] {
            set arrival [pin_clock_arrival $pin $corner]
            set low [expr {min($low, $arrival + [dict get $arrivals registers low])}]
            set high [expr {max($high, $arrival + [dict get $arrivals registers high])}]
            incr count [dict get $arrivals registers count]
            set port_low [expr {min($port_low, $arrival + [dict get $arrivals port low] - $top_mean)}]
            set port_high [expr {max($port_high, $arrival + [dict get $arrivals port high] - $top_mean)}]
        }
        puts $figures [format "flat core_clk %s %d %.6f %.6f" $corner $count $low $high]
        puts $figures [format "port_flat %s %d %.6f %.6f %.3f" $corner [expr {4 * [dict get $arrivals port count]}] \
            $port_low $port_high [dict get $arrivals port offset]]
    }
}
# SCAN ENABLE
# Timing repair may put inverter pairs into the scan enable tree. Each SCE pin is traced
# back to the port, and the inverters on its way are counted.
set traced [dict create even 0 odd 0 broken 0]
foreach inst [[ord::get_db_block] getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL"} {
        continue
    }
    set net [$enable getNet]
    set inverters 0
    set result broken
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            if {[[lindex [$net getBTerms] 0] getName] eq $scan_enable_port} {
                set result [expr {$inverters % 2 ? "odd" : "even"}]
            }
            break
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL" || ![scan_is_repeater [$driver getInst]]} {
            break
        }
        if {[scan_is_inverter [$driver getInst]]} {
            incr inverters
        }
        set net [[lindex [scan_pins [$driver getInst] in] 0] getNet]
    }
    dict incr traced $result
}
puts $figures "scan_enable [dict get $traced even] [dict get $traced odd] [dict get $traced broken]"

puts $figures "end $design $stage"
close $figures
puts "layout figures: $design $stage written to $::env(FIGURES)"
