# FLOORPLAN HELPERS

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Round down to a multiple of the pitch, in microns.
proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The one block instance whose name matches the pattern.
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "find_macro: [llength $found] block instances match $pattern"
    }
    return [lindex $found 0]
}

proc block_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc std_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [master_area $master]}]
        }
    }
    return $area
}

proc macro_area {} {
    set area 0.0
    foreach inst [block_instances] {
        set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    return $area
}

# Width and height of a block instance's master, in microns.
proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Lower-left corner in microns; the orientation turns the outline about that corner.
proc place_block {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "placed %s (%s) at %.2f %.2f to %.2f %.2f" [$inst getName] $orient \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Ports of the top block whose names match any of the patterns.
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

proc pin_region {patterns edge begin end} {
    set names [ports_matching $patterns]
    if {![llength $names]} {
        error "pin_region: no port matches $patterns"
    }
    set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $begin $end]
    return [llength $names]
}

# Routing tracks on the cells' own grid: 0.48 um across vertical layers, 0.42 um across
# horizontal ones. The kit's default tracks miss the cell pins and slow the router.
proc make_cell_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# A placement blockage round a macro, with margins in microns on each side.
proc add_keepout {inst left bottom right top} {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {[$box xMin] - [dbu $left]}] [expr {[$box yMin] - [dbu $bottom]}] \
        [expr {[$box xMax] + [dbu $right]}] [expr {[$box yMax] + [dbu $top]}]]
    return $blockage
}

# Extent along x of a block master's pins that match the pattern, in microns from its origin.
proc master_pin_span {master pattern} {
    set low 1e30
    set high -1e30
    foreach mterm [$master getMTerms] {
        if {![string match $pattern [$mterm getName]]} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set low [expr {min($low, [microns [$box xMin]])}]
                set high [expr {max($high, [microns [$box xMax]])}]
            }
        }
    }
    return [list $low $high]
}

# Buffers that stand alone on a port's net, as buffer_ports leaves them.
proc port_buffers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend found [$inst getName]
            }
        }
    }
    return [lsort -unique $found]
}

# Inputs whose net reaches logic other than one buffer get a buffer of their own, kept
# from repair. Repair and scan stitching can leave such inputs, and sign-off wants a
# buffer at every port.
proc buffer_bare_inputs {master} {
    set added 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set logic [lmap iterm $loads {
            expr {[string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
        }]
        if {![llength $logic] || ([llength $logic] == 1 &&
                [string match sg13g2_buf_* [[[[lindex $logic 0] getInst] getMaster] getName]])} {
            continue
        }
        if {[sta::is_clock [sta::get_port_pin [get_ports [$bterm getName]]]]} {
            continue
        }
        set buffer [insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -buffer_name port_buffer]
        set_dont_touch $buffer
        incr added
    }
    puts "ports: $added inputs buffered"
    return $added
}
