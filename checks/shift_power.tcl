source flow/lib/kit.tcl
set block_name $::env(BLOCK)
set build $::env(BUILD_DIR)
source flow/$block_name/setup.tcl
set vcd $::env(VCD)
set report_file $::env(REPORT)
set folder [file dirname $report_file]
set part_report [expr {[info exists ::env(PART_REPORT)] ? $::env(PART_REPORT) : ""}]

# LIMITS
set supply 1.2
set min_annotated 90.0
set ir_share [dict get {aoa_part 1.0 aoa_top 2.0} $block_name]   ;# % of the supply
# The top's TopMetal2 straps of one net cross each partition supply pin every 50 um, so a
# partition on its own is fed at that pitch along its pins.
set feed_pitch 50.0

# LAYOUT
read_libs typ $blocks
read_db $build/final.odb
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
set spef $build/final_typ.spef
set spef_note ""
if {![file exists $spef]} {
    set spef $build/final_slow.spef
    set spef_note " (no typical extraction, so wire capacitance is the slow corner's)"
}
read_spef $spef
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ACTIVITY
# The dump holds the shift cycles after every chain is full, and only the level's own nets.
read_vcd -scope tb/u_dut -nets $vcd
if {![regexp {\$timescale\s+1\s*ps\s+\$end} [exec grep -m 1 -A 2 {^\$timescale} $vcd]]} {
    error "shift power: $vcd is not in steps of 1 ps"
}
set first_time [string range [exec grep -m 1 {^#} $vcd] 1 end]
set last_time [string range [exec grep {^#} $vcd | tail -n 1] 1 end]
set window_cycles [expr {($last_time - $first_time) / 40000}]

with_output_to_variable annotation { report_activity_annotation }
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] ||
    ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "shift power: cannot read the annotation report:\n$annotation"
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]

# POWER
with_output_to_variable power_text { report_power -digits 4 }
proc group_mw {group} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $::power_text -> watts]} {
        error "shift power: no $group line in the power report"
    }
    return [expr {1000.0 * $watts}]
}

# The partitions' abstracts carry no power, so each partition counts with its own estimate.
set partitions [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "aoa_part" ? [$inst getName] : [continue]}
}]
set part_mw 0.0
if {[llength $partitions]} {
    set handle [open $part_report]
    regexp -line {^total\s+([\d.]+)} [read $handle] -> part_mw
    close $handle
    if {$part_mw <= 0.0} {
        error "shift power: no partition total in $part_report"
    }
    foreach inst $partitions {
        set_pdnsim_inst_power -inst $inst -power [expr {$part_mw / 1000.0}]
    }
}
set own_mw [group_mw Total]
set total_mw [expr {$own_mw + [llength $partitions] * $part_mw}]

# IR DROP
# The sources are the level's own feeds. The top is fed at the ends of its TopMetal2 straps
# on the die's west and east edges, a partition along each of its TopMetal1 pins.
set die [$block getDieArea]
set failures {}
set drops {}
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set points [dict create]
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set x0 [expr {double([$box xMin]) / $dbu}]
                set y0 [expr {double([$box yMin]) / $dbu}]
                set x1 [expr {double([$box xMax]) / $dbu}]
                set y1 [expr {double([$box yMax]) / $dbu}]
                set layer [[$box getTechLayer] getName]
                if {$block_name eq "aoa_top"} {
                    if {$layer ne "TopMetal2"} {
                        continue
                    }
                    set width [expr {$y1 - $y0}]
                    set y [expr {($y0 + $y1) / 2}]
                    if {[$box xMin] == [$die xMin]} {
                        dict set points [list [expr {$x0 + $width / 2}] $y] $width
                    }
                    if {[$box xMax] == [$die xMax]} {
                        dict set points [list [expr {$x1 - $width / 2}] $y] $width
                    }
                } elseif {$layer eq "TopMetal1"} {
                    set width [expr {$x1 - $x0}]
                    set steps [expr {max(1, int(($y1 - $y0) / $feed_pitch))}]
                    for {set step 0} {$step < $steps} {incr step} {
                        set y [expr {$y0 + ($step + 0.5) * ($y1 - $y0) / $steps}]
                        dict set points [list [expr {($x0 + $x1) / 2}] $y] $width
                    }
                }
            }
        }
    }
    if {[dict size $points] == 0} {
        error "shift power: $net has no supply pin to feed"
    }
    set sources $folder/$net.vsrc
    set handle [open $sources w]
    dict for {point width} $points {
        puts $handle [format "%.3f, %.3f, %.3f, %.3f" {*}$point $width $volts]
    }
    close $handle
    set count [dict size $points]

    set voltage_file $folder/$net.voltage.csv
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltage_file
    set worst 0.0
    set handle [open $voltage_file]
    gets $handle
    while {[gets $handle line] >= 0} {
        set volt [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply - $volt : $volt}]
        set worst [expr {max($worst, $drop)}]
    }
    close $handle
    set worst_pct [expr {100.0 * $worst / $supply}]
    dict set drops $net [list $count [expr {1000.0 * $worst}] $worst_pct]
    if {$worst_pct > $ir_share} {
        lappend failures "$net drop [format %.2f $worst_pct]% over the ${ir_share}% share"
    }
}

if {$annotated_pct < $min_annotated} {
    lappend failures "[format %.1f $annotated_pct]% of pins annotated, under $min_annotated%"
}

# REPORT
set lines {}
lappend lines "$block_name in shift at the typical corner, shift clock 40 ns"
lappend lines "activity: $vcd, $window_cycles shift cycles from [expr {$first_time / 1000}] ns"
lappend lines "parasitics: [file tail $spef]$spef_note"
lappend lines [format "pins annotated: %d of %d (%.1f%%)" $annotated [expr {$annotated + $unannotated}] $annotated_pct]
lappend lines ""
lappend lines [format "%-16s %9s" class mW]
foreach {group name} {Sequential sequential Combinational combinational Clock "clock network" Macro macros} {
    lappend lines [format "%-16s %9.2f" $name [group_mw $group]]
}
if {[llength $partitions]} {
    lappend lines [format "%-16s %9.2f" "own total" $own_mw]
    lappend lines [format "%-16s %9.2f" "partitions" [expr {[llength $partitions] * $part_mw}]]
}
lappend lines [format "%-16s %9.2f" total $total_mw]
if {[llength $partitions]} {
    lappend lines ""
    lappend lines "[llength $partitions] partitions ([join $partitions {, }]) at [format %.2f $part_mw] mW each from $part_report,"
    lappend lines "added to the total and given to each partition instance in the grid analysis."
    lappend lines "The macros line holds the SRAMs and the partitions' outputs switching the top's wires."
}
lappend lines ""
lappend lines [format "%-4s %8s %9s %11s %8s" net sources "drop mV" "% of 1.2 V" "share %"]
foreach net {VDD VSS} {
    lassign [dict get $drops $net] count drop_mv drop_pct
    lappend lines [format "%-4s %8d %9.2f %11.3f %8.1f" $net $count $drop_mv $drop_pct $ir_share]
}
lappend lines ""
if {[llength $failures]} {
    lappend lines "shift power: FAIL: [join $failures {; }]"
} else {
    lappend lines "shift power: pass"
}
set handle [open $report_file w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {[llength $failures]} {
    exit 1
}
