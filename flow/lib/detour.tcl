# DETOURED WIRES
# The detailed router can take a wire far round an SRAM that its global route crossed, so
# repair_design, which sizes on the global route, never sees the slew that the extracted
# wire gives. Such a load gets a buffer at the far point of the routed detour.

proc slew_violator_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

proc route_points {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set points {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lappend points [lrange [$decoder getPoint] 0 1]
        }
    }
    return $points
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Buffers each load in pins whose net is routed over three times its pins' spread plus
# 300 um. Returns the number of buffers.
proc buffer_detoured_loads {pins buffer_cell} {
    set block [ord::get_db_block]
    set added 0
    foreach pin_name $pins {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            continue
        }
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getAvgXY]
            }
        }
        if {$driver eq "" || [lindex $driver 0] == 0} {
            continue
        }
        set driver [lrange $driver 1 2]
        set load [lrange [$iterm getAvgXY] 1 2]
        set length [expr {[[$net getWire] getLength] / 1000.0}]
        set spread [expr {[manhattan $driver $load] / 1000.0}]
        if {$length < 3 * $spread + 300} {
            continue
        }
        set far {}
        set far_distance -1
        foreach point [route_points $net] {
            set distance [expr {min([manhattan $point $driver], [manhattan $point $load])}]
            if {$distance > $far_distance} {
                set far $point
                set far_distance $distance
            }
        }
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list [get_pins $pin_name]] \
            -buffer_name detour_buffer -net_name detour_net]
        set inst [$block findInst [get_full_name $buffer]]
        $inst setLocation {*}$far
        $inst setPlacementStatus PLACED
        puts [format "detour: %s on a %.0f um wire for %.0f um, buffered at (%.1f, %.1f) um by %s" \
            $pin_name $length $spread [expr {[lindex $far 0] / 1000.0}] [expr {[lindex $far 1] / 1000.0}] [$inst getName]]
        incr added
    }
    return $added
}
