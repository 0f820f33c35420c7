proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set base_build [setting BASE_BUILD build/aoa_top]
set eco_build [setting ECO_BUILD build/eco/aoa_top]
set part_build [setting PART_BUILD build/aoa_part]
set work [setting CLOCK_WORK build/eco/clock_equal]
set layout [setting LAYOUT ""]
set corners [setting CLOCK_CORNERS {slow fast}]
set limit 0.001                ;# ns, each arrival against the base layout

# Each layout is read at each corner in a session of its own, with LAYOUT (base or eco)
# and CORNER set, and writes its clock nets and clock pin arrivals into CLOCK_WORK.
# Without LAYOUT the script compares what those sessions wrote.
if {$layout ne ""} {
    source flow/lib/kit.tcl
    set corner [setting CORNER slow]
    set build [dict get [dict create base $base_build eco $eco_build] $layout]
    set sdc [setting CLOCK_SDC constraints/aoa_top_func.sdc]
    set blocks [list [dict create lef $part_build/aoa_part.lef slow $part_build/aoa_part_slow.lib \
        typ $part_build/aoa_part_typ.lib fast $part_build/aoa_part_fast.lib]]
    foreach file [list $build/final.odb $build/final_$corner.spef $part_build/aoa_part_$corner.lib] {
        if {![file exists $file]} {
            error "clock equal: $file is missing"
        }
    }

    # LAYOUT AT THE CORNER
    # One corner alone is loaded, or the clock latencies of the corners mix.
    read_libs $corner $blocks
    read_db $build/final.odb
    set block [ord::get_db_block]
    if {[$block getName] ne "aoa_top"} {
        error "clock equal: $build/final.odb holds [$block getName], not aoa_top"
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_kit_parasitics $corner
    read_spef $build/final_$corner.spef

    set clock_nets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [sta::find_all_clk_nets]]
    if {![llength $clock_nets]} {
        error "clock equal: no clock net found in $build/final.odb"
    }
    set clock_net_names [lmap net $clock_nets {$net getName}]

    # A clock net with loads but without parasitics would time as a bare pin in both
    # layouts alike, so it fails here.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found \d+} $annotation]} {
        error "clock equal: the parasitic annotation report could not be read"
    }
    set bare {}
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
            continue
        }
        set pin [sta::find_pin $name]
        set net [expr {$pin in {"" NULL} ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
        if {$net in {"" NULL} || [get_full_name $net] ni $clock_net_names} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend bare [get_full_name $net]
        }
    }
    if {[llength $bare]} {
        error "clock equal: [llength $bare] clock nets of $layout have no parasitics at $corner, such as [lrange $bare 0 4]"
    }

    # CLOCK NETS
    # Pins and shapes of every net of the clock network. The wires do not depend on the
    # corner, so the first session of a layout writes them.
    set nets_file $work/${layout}_nets.txt
    if {![file exists $nets_file]} {
        set shapes_seen 0
        set handle [open $nets_file.new w]
        puts $handle "# $build/final.odb"
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        foreach net $clock_nets {
            puts $handle "net [$net getName]"
            set pins {}
            foreach term [$net getITerms] {
                lappend pins "pin [[$term getInst] getName]/[[$term getMTerm] getName]"
            }
            foreach term [$net getBTerms] {
                lappend pins "port [$term getName]"
            }
            set shapes {}
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                $iterator begin $wire
                while {[$iterator next $shape]} {
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            set via [$shape getVia]
                        }
                        lappend shapes "via [$via getName] [$shape getViaXY]"
                    } else {
                        set box [$shape getBox]
                        lappend shapes "wire [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                    }
                }
            }
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} {
                        set via [$box getTechVia]
                        if {$via eq "NULL"} {
                            set via [$box getBlockVia]
                        }
                        lappend shapes "special via [$via getName] [$box getViaXY]"
                    } else {
                        lappend shapes "special wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                    }
                }
            }
            incr shapes_seen [llength $shapes]
            puts $handle [join [lsort $pins] \n]
            if {[llength $shapes]} {
                puts $handle [join [lsort $shapes] \n]
            }
        }
        close $handle
        file rename -force $nets_file.new $nets_file
        puts "clock equal: $layout has [llength $clock_nets] clock nets with $shapes_seen shapes"
    }

    # CLOCK PIN ARRIVALS
    # Register, RAM and partition clock pins, and the clock inputs of the clock gates.
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [get_full_name $pin] $pin
    }
    foreach net $clock_nets {
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && [[$term getInst] findITerm GCLK] ne "NULL"} {
                set name [[$term getInst] getName]/[[$term getMTerm] getName]
                dict set clock_pins $name [sta::find_pin $name]
            }
        }
    }
    set handle [open $work/${layout}_$corner.tsv.new w]
    puts $handle "# $build/final.odb $build/final_$corner.spef $corner"
    set unclocked {}
    foreach name [lsort [dict keys $clock_pins]] {
        with_output_to_variable text {report_arrival -digits 6 [dict get $clock_pins $name]}
        set found 0
        foreach line [split $text \n] {
            if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)\s*$} $line -> clock edge \
                    rise_early rise_late fall_early fall_late]} {
                continue
            }
            set edge [expr {$edge eq "^" ? "rise" : "fall"}]
            foreach transition {rise fall} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
                if {[string is double -strict $early] && [string is double -strict $late]} {
                    puts $handle "$name\t$clock\t$edge\t$transition\t$early\t$late"
                    incr found
                }
            }
        }
        if {!$found} {
            lappend unclocked $name
        }
    }
    close $handle
    if {[llength $unclocked]} {
        error "clock equal: [llength $unclocked] clock pins of $layout have no clock arrival at $corner, such as [lrange $unclocked 0 4]"
    }
    file rename -force $work/${layout}_$corner.tsv.new $work/${layout}_$corner.tsv
    puts "clock equal: $layout at $corner, [dict size $clock_pins] clock pins"
    exit 0
}

# TABLES OF THE SESSIONS
proc read_table {path} {
    if {![file exists $path]} {
        error "clock equal: $path is missing, so its session did not run or failed"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

set failures {}

# CLOCK NETS COMPARED
# The same names, and in each net the same pins and the same shapes.
set layout_nets {}
foreach side {base eco} {
    set nets [dict create]
    set name ""
    foreach line [lrange [split [read_table $work/${side}_nets.txt] \n] 1 end] {
        if {[regexp {^net (\S+)$} $line -> name]} {
            dict set nets $name {}
        } elseif {$line ne ""} {
            if {$name eq ""} {
                error "clock equal: $work/${side}_nets.txt has a line outside a net: $line"
            }
            dict lappend nets $name $line
        }
    }
    dict set layout_nets $side $nets
}
set base_nets [dict get $layout_nets base]
set eco_nets [dict get $layout_nets eco]
set pin_count 0
set shape_count 0
set changed {}
foreach name [lsort -unique [concat [dict keys $base_nets] [dict keys $eco_nets]]] {
    if {![dict exists $eco_nets $name]} {
        lappend changed "$name is a clock net of the base layout only"
        continue
    }
    if {![dict exists $base_nets $name]} {
        lappend changed "$name is a clock net of the ECO layout only"
        continue
    }
    set base_items [dict get $base_nets $name]
    set eco_items [dict get $eco_nets $name]
    incr pin_count [llength [lsearch -all -regexp $base_items {^(pin|port) }]]
    incr shape_count [llength [lsearch -all -regexp $base_items {^(wire|via|special) }]]
    if {$base_items eq $eco_items} {
        continue
    }
    set lost [lmap item $base_items {expr {$item in $eco_items ? [continue] : $item}}]
    set gained [lmap item $eco_items {expr {$item in $base_items ? [continue] : $item}}]
    set text "$name: [llength $lost] items of the base layout missing, [llength $gained] new"
    foreach item [lrange $lost 0 2] {
        append text "\n             base only: $item"
    }
    foreach item [lrange $gained 0 2] {
        append text "\n             ECO only:  $item"
    }
    if {![llength $lost] && ![llength $gained]} {
        append text " (the same items, repeated a different number of times)"
    }
    lappend changed $text
}
puts [format "clock nets: %d in the base layout, %d in the ECO layout, %d pins and %d shapes compared" \
    [dict size $base_nets] [dict size $eco_nets] $pin_count $shape_count]
foreach text [lrange $changed 0 19] {
    puts "  changed: $text"
}
if {[llength $changed] > 20} {
    puts "  ... [expr {[llength $changed] - 20}] more"
}
if {[llength $changed]} {
    lappend failures "[llength $changed] clock nets differ"
}

# ARRIVALS COMPARED
puts ""
puts [format "%-10s %-6s %6s  %10s %10s %10s %10s  %s" clock corner pins "rise late" "rise early" \
    "fall late" "fall early" "worst pin"]
foreach corner $corners {
    set arrivals [dict create]
    foreach side {base eco} {
        set values [dict create]
        foreach line [lrange [split [read_table $work/${side}_$corner.tsv] \n] 1 end] {
            if {$line eq ""} {
                continue
            }
            if {[llength [split $line \t]] != 6} {
                error "clock equal: $work/${side}_$corner.tsv has an unreadable line: $line"
            }
            lassign [split $line \t] pin clock edge transition early late
            dict set values [list $pin $clock $edge $transition] [list $early $late]
        }
        if {![dict size $values]} {
            error "clock equal: $work/${side}_$corner.tsv holds no arrival"
        }
        dict set arrivals $side $values
    }
    set base_values [dict get $arrivals base]
    set eco_values [dict get $arrivals eco]
    set missing {}
    set worst [dict create]
    set pins [dict create]
    dict for {key base_pair} $base_values {
        lassign $key pin clock edge transition
        if {![dict exists $eco_values $key]} {
            lappend missing "$pin ($clock [expr {$edge eq "rise" ? "^" : "v"}] $transition)"
            continue
        }
        dict set pins $clock $pin 1
        foreach side {late early} base_time $base_pair eco_time [dict get $eco_values $key] {
            set column "$transition $side"
            set difference [expr {$eco_time - $base_time}]
            if {![dict exists $worst $clock $column] || abs($difference) > abs([lindex [dict get $worst $clock $column] 0])} {
                dict set worst $clock $column [list $difference $pin]
            }
        }
    }
    foreach key [dict keys $eco_values] {
        if {![dict exists $base_values $key]} {
            lassign $key pin clock edge transition
            lappend missing "$pin ($clock [expr {$edge eq "rise" ? "^" : "v"}] $transition) of the ECO layout only"
        }
    }
    if {[llength $missing]} {
        lappend failures "[llength $missing] clock pin arrivals at $corner are in one layout only, such as [lrange $missing 0 2]"
    }
    foreach clock [lsort [dict keys $worst]] {
        set cells {}
        set clock_worst {0.0 {}}
        foreach column {"rise late" "rise early" "fall late" "fall early"} {
            if {![dict exists $worst $clock $column]} {
                lappend cells "         -"
                continue
            }
            lassign [dict get $worst $clock $column] difference pin
            lappend cells [format "%+10.3f" [expr {$difference * 1000.0}]]
            if {abs($difference) >= abs([lindex $clock_worst 0])} {
                set clock_worst [list $difference $pin]
            }
        }
        set worst_pin [expr {[lindex $clock_worst 0] == 0.0 ? "-" : [lindex $clock_worst 1]}]
        puts [format "%-10s %-6s %6d  %s  %s" $clock $corner [dict size [dict get $pins $clock]] [join $cells " "] $worst_pin]
        if {abs([lindex $clock_worst 0]) > $limit} {
            lappend failures [format "%s at %s: an arrival moved by %+.3f ps at %s" $clock $corner \
                [expr {[lindex $clock_worst 0] * 1000.0}] [lindex $clock_worst 1]]
        }
    }
}
puts "Differences in ps, ECO less base, the worst of both clock edges. Limit [format %.1f [expr {$limit * 1000.0}]] ps."
puts ""

if {[llength $failures]} {
    foreach failure $failures {
        puts "clock equal: FAIL: $failure"
    }
    exit 1
}
puts "clock equal: PASS, $base_build and $eco_build"
