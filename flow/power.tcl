source flow/lib/kit.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set out $::env(POWER_OUT)

# DATABASE
read_libs typ $blocks
read_db $::env(POWER_DB)
read_sdc $func_sdc

# A placed database has no clock tree yet, and a propagated clock there would drive every
# clock pin from one net at a slew far off the library's tables.
if {$::env(POWER_STAGE) ne "placed"} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
# Routed stages read the typical extraction that the flow wrote; placed ones are estimated.
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    set_kit_parasitics typ
    estimate_parasitics -placement
}

# ACTIVITY
read_vcd -nets -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# ANNOTATION
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set pins 0
set unannotated 0
foreach line [split $annotation \n] {
    if {[llength $line] == 2 && [string is integer -strict [lindex $line 1]]} {
        incr pins [lindex $line 1]
        if {[lindex $line 0] eq "unannotated"} {
            set unannotated [lindex $line 1]
        }
    }
}
if {$pins == 0} {
    error "no pins counted by report_activity_annotation"
}
set annotated_pct [expr {100.0 * ($pins - $unannotated) / $pins}]

# CLOCK PINS
# An ungated register clock pin may keep the clock's own activity, which is exact there,
# but a pin behind a clock gate must carry the dumped activity of its gated clock. The
# gated trees are followed from each gate output through buffers and inverters.
proc plain_name {name} {
    return [string map {\\ {}} $name]
}
set gated_pins [dict create]
set front {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend front [$iterm getNet]
            }
        }
    }
}
while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
            continue
        }
        set cell [[$sink getInst] getMaster]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [$cell getName]]} {
            foreach output [[$sink getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend front [$output getNet]
                }
            }
        } else {
            dict set gated_pins [plain_name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"] 1
        }
    }
}
set origins [dict create]
set gated_count 0
set wrong {}
foreach pin [all_registers -clock_pins] {
    lassign [get_property $pin activity] density duty origin
    dict incr origins $origin
    if {[dict exists $gated_pins [plain_name [get_full_name $pin]]]} {
        incr gated_count
        if {$origin ne "vcd"} {
            lappend wrong "[get_full_name $pin] ($origin)"
        }
    } elseif {$origin ni {vcd clock}} {
        lappend wrong "[get_full_name $pin] ($origin)"
    }
}
puts "register clock pins by source: $origins, $gated_count behind clock gates"
set failures {}
if {[llength $wrong]} {
    puts [join [lrange $wrong 0 19] \n]
    lappend failures "[llength $wrong] register clock pins lack the activity of their clock"
}

# POWER
# Text rows in watts, as internal, switching, leakage and total, then the instance.
proc power_rows {report} {
    set rows [dict create]
    foreach line [split $report \n] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name] &&
            [string is double -strict $internal] && [string is double -strict $total]} {
            dict set rows $name [expr {1e3 * $total}]
        }
    }
    return $rows
}
# Rows of the groups, named first.
proc power_groups {report} {
    set groups [dict create]
    foreach line [split $report \n] {
        if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total] &&
            [string is double -strict $total]} {
            dict set groups $group [expr {1e3 * $total}]
        }
    }
    return $groups
}

sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
set output [open $out/power.rpt w]
puts $output $report
close $output
set groups [power_groups $report]
foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $group]} {
        error "report_power has no $group row"
    }
}
set total_mw [dict get $groups Total]
set figures [dict create \
    clock_mw [dict get $groups Clock] \
    sequential_mw [dict get $groups Sequential] \
    combinational_mw [dict get $groups Combinational] \
    macro_mw [dict get $groups Macro]]

# PARTITIONS
# A partition is a black box here. Its own estimate replaces whatever its timing view gives.
set partitions_mw 0.0
if {[llength $blocks]} {
    set summary [open $::env(POWER_PARTS)]
    set part_figures [dict create {*}[read $summary]]
    close $summary
    set instances [get_cells -quiet -filter "ref_name == aoa_part" *]
    if {[llength $instances] == 0} {
        error "no aoa_part instances in the database"
    }
    sta::redirect_string_begin
    report_power -instances $instances -digits 6
    set view_mw 0.0
    foreach {name power} [power_rows [sta::redirect_string_end]] {
        set view_mw [expr {$view_mw + $power}]
    }
    set partitions_mw [expr {[llength $instances] * [dict get $part_figures total_mw]}]
    dict set figures macro_mw [expr {[dict get $figures macro_mw] - $view_mw}]
    set total_mw [expr {$total_mw - $view_mw + $partitions_mw}]
}
dict set figures partitions_mw $partitions_mw
dict set figures total_mw $total_mw
dict set figures annotated_pct $annotated_pct
dict set figures pins $pins

set summary [open $out/summary.txt w]
dict for {name value} $figures {
    puts $summary [format "%-18s %.4f" $name $value]
}
close $summary

if {$annotated_pct < $::env(POWER_MIN_ANNOTATED)} {
    lappend failures [format "%.1f%% of %d pins have activity from the dump, under %s%%" $annotated_pct $pins $::env(POWER_MIN_ANNOTATED)]
}
if {[llength $failures]} {
    file rename -force $out/summary.txt $out/summary_failed.txt
    error [join $failures "; "]
}
