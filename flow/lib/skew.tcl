# CLOCK ARRIVALS

# Midway between the early and the late arrival of the clock's rising edge at a pin, in
# ns, as sign-off measures port budgets.
proc pin_clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    foreach line [split $text \n] {
        if {[regexp {\((\S+) \^\) r\s+([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    error "skew: no rising clock edge at $pin"
}

# Clock pins of the registers that sign-off averages: no macros, no clock gates.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $cell -filter "name == GCLK"]]} {
            continue
        }
        lappend pins [get_full_name $pin]
    }
    return $pins
}

proc mean_arrival {pins scene} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_clock_arrival $pin $scene]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc arrival_spread {pins scene} {
    set times [lmap pin $pins {pin_clock_arrival $pin $scene}]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# SKEW SCHEDULE

# A group's intended offset: one figure for every corner, or figures by corner.
proc offset_at {offset scene} {
    if {[llength $offset] > 1} {
        return [dict get $offset $scene]
    }
    return $offset
}

proc skew_iterm {pin} {
    set block [ord::get_db_block]
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} {
        error "skew: $pin is not an instance pin"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "skew: no instance $inst_name"
    }
    return [$inst findITerm $term]
}

proc skew_is_tree_buffer {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [string match sg13g2_buf_* [$master getName]]}]
}

# Moves an early group's pin from its leaf net to the net above the leaf buffer, which
# comes earlier by that buffer's delay. Returns 0 at the root.
proc skew_raise {pin} {
    set iterm [skew_iterm $pin]
    set net [$iterm getNet]
    set driver [scan_driver $net]
    if {$driver eq "NULL" || ![skew_is_tree_buffer [$driver getInst]]} {
        return 0
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    if {$upper eq "NULL"} {
        return 0
    }
    $iterm disconnect
    $iterm connect $upper
    return 1
}

# Largest error of the pins' arrivals against their goals, over the corners, each as a
# share of the group's allowance at that corner.
proc offset_error {pins goals allowance} {
    set worst 0.0
    dict for {scene goal} $goals {
        foreach pin $pins {
            set error [expr {abs([pin_clock_arrival $pin $scene] - $goal) / [dict get $allowance $scene]}]
            set worst [expr {max($worst, $error)}]
        }
    }
    return $worst
}

# Worst slew at a group's clock pins over the corners loaded. Sign-off holds clock pins
# to 150 ps at the typical corner, about 0.24 ns at the slow one, and a delay cell that
# drives a whole leaf net comes close to it.
proc offset_slew_ok {pins} {
    set limit [expr {[info exists ::offset_max_slew] ? $::offset_max_slew : 0.20}]
    foreach pin $pins {
        if {[get_property [get_pins $pin] slew_max] > $limit} {
            return 0
        }
    }
    return 1
}

# Sets one group of clock pins to its offset from the mean arrival of the other registers
# of the clock, at every corner loaded. Buffer delay at the fast corner is about half
# that at the slow one, so each move is kept only where it lowers the worst error over
# both. Early pins climb the tree a buffer at a time, then every net of the group gets
# the delay cell that lands nearest, and more while they gain.
proc apply_offset {name clock pins offset cells allowance} {
    set others [lmap pin [register_clock_pins $clock] {expr {$pin in $pins ? [continue] : $pin}}]
    # A group that routing moves by a measured amount is tuned that much short of its offset.
    set drift [expr {[info exists ::offset_drift] && [dict exists $::offset_drift $name] ? [dict get $::offset_drift $name] : {}}]
    set goals [dict create]
    set means [dict create]
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        set shift [expr {[dict exists $drift $scene] ? [dict get $drift $scene] : 0.0}]
        dict set means $scene [mean_arrival $others $scene]
        dict set goals $scene [expr {[dict get $means $scene] + [offset_at $offset $scene] - $shift}]
    }
    puts "skew: group $name, [llength $pins] pins, goals $goals"

    # EARLY PINS
    # A pin climbs until it is ahead of its goal at the first corner; the delay cells
    # below then bring it back.
    set scene [lindex [dict keys $goals] 0]
    foreach pin $pins {
        while {[pin_clock_arrival $pin $scene] > [dict get $goals $scene] && [skew_raise $pin]} {
            estimate_parasitics -placement
        }
    }

    # DELAY CELLS
    # A macro's pin gets a cell of its own, since macros on one net lie far apart.
    set by_net [dict create]
    foreach pin $pins {
        set iterm [skew_iterm $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict lappend by_net $pin $pin
        } else {
            dict lappend by_net [[$iterm getNet] getName] $pin
        }
    }
    set added 0
    dict for {net_name group} $by_net {
        while {1} {
            set before [offset_error $group $goals $allowance]
            set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [lmap pin $group {get_pins $pin}] \
                -buffer_name skew_${name} -net_name skew_${name}]
            set best {}
            foreach cell $cells {
                replace_cell $buffer $cell
                estimate_parasitics -placement
                if {![offset_slew_ok $group]} {
                    continue
                }
                set error [offset_error $group $goals $allowance]
                if {$best eq "" || $error < [lindex $best 1]} {
                    set best [list $cell $error]
                }
            }
            if {$best eq "" || [lindex $best 1] >= $before} {
                remove_buffers [list [get_full_name $buffer]]
                estimate_parasitics -placement
                break
            }
            replace_cell $buffer [lindex $best 0]
            estimate_parasitics -placement
            incr added
        }
    }

    dict for {scene goal} $goals {
        lassign [arrival_spread $pins $scene] low high
        set offset_mean [dict get $means $scene]
        puts [format "skew: group %s at %s, offsets %.3f to %.3f ns (intended %.3f)" \
            $name $scene [expr {$low - $offset_mean}] [expr {$high - $offset_mean}] [offset_at $offset $scene]]
    }
    puts "skew: group $name, $added delay cells"
    return $added
}

# ROUTED RETUNING
# Group pins below one delay cell of the group, through the cells chained after it.
proc offset_pins_below {inst name pins} {
    set below {}
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set pin [$load getName]/[[$iterm getMTerm] getName]
        if {$pin in $pins} {
            lappend below $pin
        } elseif {[string match skew_${name}* [$load getName]]} {
            lappend below {*}[offset_pins_below $load $name $pins]
        }
    }
    return $below
}

# Routed wires move a group's pins by different amounts, which placement's estimate
# cannot foresee. On the extracted wires each delay cell of the group takes the master
# that gives the least error over the pins below it, or goes. Returns the number of
# cells changed.
proc retune_offset {name clock pins offset cells allowance} {
    set others [lmap pin [register_clock_pins $clock] {expr {$pin in $pins ? [continue] : $pin}}]
    set goals [dict create]
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        dict set goals $scene [expr {[mean_arrival $others $scene] + [offset_at $offset $scene]}]
    }
    set before [offset_error $pins $goals $allowance]

    set changed 0
    set cells_of_group [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match skew_${name}* [$inst getName]] ? $inst : [continue]}
    }]
    set remove {}
    set moved_pins {}
    foreach inst $cells_of_group {
        set below [offset_pins_below $inst $name $pins]
        if {![llength $below]} {
            continue
        }
        set master [[$inst getMaster] getName]
        set best [list $master [offset_error $below $goals $allowance]]
        if {![offset_slew_ok $below]} {
            set best [list $master 1e9]
        }

        # Without the cell, its pins come earlier by about its delay.
        set removed 0.0
        dict for {scene goal} $goals {
            set delay [expr {[pin_clock_arrival [$inst getName]/X $scene] - [pin_clock_arrival [$inst getName]/A $scene]}]
            foreach pin $below {
                set error [expr {abs([pin_clock_arrival $pin $scene] - $delay - $goal) / [dict get $allowance $scene]}]
                set removed [expr {max($removed, $error)}]
            }
        }
        set overlap [llength [lmap pin $below {expr {$pin in $moved_pins ? $pin : [continue]}}]]
        if {!$overlap && $removed < [lindex $best 1] - 0.001} {
            set best [list {} $removed]
        }

        foreach cell $cells {
            replace_cell [get_cells [$inst getName]] $cell
            if {![offset_slew_ok $below]} {
                continue
            }
            set error [offset_error $below $goals $allowance]
            if {$error < [lindex $best 1] - 0.001} {
                set best [list $cell $error]
            }
        }
        if {[lindex $best 0] eq ""} {
            replace_cell [get_cells [$inst getName]] $master
            lappend remove [$inst getName]
            lappend moved_pins {*}$below
            incr changed
            continue
        }
        replace_cell [get_cells [$inst getName]] [lindex $best 0]
        if {[lindex $best 0] ne $master} {
            incr changed
        }
    }
    if {[llength $remove]} {
        remove_buffers {*}$remove
    }

    # A macro's pin may take a delay cell, or climb one more buffer and take one, since a
    # climb alone moves it about twice as far at the slow corner as at the fast one.
    foreach pin $pins {
        set iterm [skew_iterm $pin]
        set driver [scan_driver [$iterm getNet]]
        if {![[[$iterm getInst] getMaster] isBlock] || ($driver ne "NULL" && [string match skew_${name}* [[$driver getInst] getName]])} {
            continue
        }
        set home [$iterm getNet]
        set best [list 0 {} [offset_error [list $pin] $goals $allowance]]
        foreach climb {0 1} {
            if {$climb && ![skew_raise $pin]} {
                break
            }
            if {$climb} {
                set error [offset_error [list $pin] $goals $allowance]
                if {$error < [lindex $best 2] - 0.001} {
                    set best [list 1 {} $error]
                }
            }
            set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list [get_pins $pin]] \
                -buffer_name skew_${name} -net_name skew_${name}]
            foreach cell $cells {
                replace_cell $buffer $cell
                set error [offset_error [list $pin] $goals $allowance]
                if {$error < [lindex $best 2] - 0.001} {
                    set best [list $climb $cell $error]
                }
            }
            remove_buffers [list [get_full_name $buffer]]
        }

        # Back home, then the best choice.
        set iterm [skew_iterm $pin]
        $iterm disconnect
        $iterm connect $home
        lassign $best climb cell
        if {$climb} {
            skew_raise $pin
        }
        if {$cell ne ""} {
            set buffer [insert_buffer -buffer_cell $cell -load_pins [list [get_pins $pin]] \
                -buffer_name skew_${name} -net_name skew_${name}]
        }
        if {$climb || $cell ne ""} {
            incr changed
        }
    }
    puts [format "skew: group %s retuned on routed wires, %d cells changed, worst error %.2f to %.2f of the allowance" \
        $name $changed $before [offset_error $pins $goals $allowance]]
    return $changed
}
