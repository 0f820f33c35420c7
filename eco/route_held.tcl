# Held-net routing for a metal-only change of a routed top: ECO_DIR holds the edited DEF
# (edited.def) and the names of the nets whose pins changed (nets.txt). Only those nets are
# routed; every other wire is held, and eco/splice.py puts the new wires into the edited DEF.
source flow/lib/kit.tcl
source flow/aoa_top/setup.tcl
set out $::env(ECO_DIR)

# DESIGN
# A scratch session from the edited DEF. The router moves neighbouring wires of a routed
# database, so every net but the touched ones becomes special, with its shapes as special
# wires that the router keeps clear of and never changes.
read_lefs $blocks
read_def $out/edited.def
set block [ord::get_db_block]
set touched [split [string trim [read [open $out/nets.txt]]] "\n"]

# HELD NETS
set held 0
set boxes 0
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    if {[$net getName] in $touched} {
        error "held-net route: touched net [$net getName] still has wires"
    }
    set special [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
        set x [odb::dbShape_xMin $shape]
        set y [odb::dbShape_yMin $shape]
        if {[odb::dbShape_isVia $shape]} {
            set via [odb::dbShape_getTechVia $shape]
            if {$via eq "NULL"} {
                set via [odb::dbShape_getVia $shape]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [odb::dbShape_getTechLayer $shape] $x $y \
                [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held-net route: $held nets held as $boxes special shapes"

# CLOCK KEEPOUT
# A new wire that runs beside a clock wire adds coupling to it and moves the arrivals
# below it (2.9 ps at slow with no keepout). Each clock wire gets a blockage on its own
# layer, two tracks wider on each side, that the touched nets route around. Around the
# cells of the touched nets there is none, so that their pins stay open.
set clock_keepout 1.0
set margin [expr {round($clock_keepout * [$block getDbUnitsPerMicron])}]
set open_cells {}
foreach name $touched {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend open_cells [list [expr {[$box xMin] - 2 * $margin}] [expr {[$box yMin] - 2 * $margin}] \
            [expr {[$box xMax] + 2 * $margin}] [expr {[$box yMax] + 2 * $margin}]]
    }
}
proc near_open_cell {x1 y1 x2 y2} {
    foreach cell $::open_cells {
        lassign $cell left bottom right top
        if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
            return 1
        }
    }
    return 0
}
set keepouts {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} {
                continue
            }
            set x1 [expr {[$box xMin] - $margin}]
            set y1 [expr {[$box yMin] - $margin}]
            set x2 [expr {[$box xMax] + $margin}]
            set y2 [expr {[$box yMax] + $margin}]
            if {![near_open_cell $x1 $y1 $x2 $y2]} {
                lappend keepouts [odb::dbObstruction_create $block [$box getTechLayer] $x1 $y1 $x2 $y2]
            }
        }
    }
}
puts "held-net route: [llength $keepouts] clock wire keepouts of $clock_keepout um"

# ROUTING
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer
global_route
detailed_route -output_drc $out/route_drc_all.rpt -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer

# ROUTER DRC
# The keepouts are not drawn, so a held net's wire inside one is no violation, and the
# report keeps everything else. A touched net inside a keepout stays in it.
set handle [open $out/route_drc_all.rpt]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set dropped 0
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {![string match "violation type:*" $line]} {
        continue
    }
    set entry [lrange $lines $index [expr {$index + 2}]]
    if {[regexp {^\s*srcs: net:(\S+) obstruction:\s*$} [lindex $entry 1] -> name]
            && [string map {\\ {}} $name] ni [lmap net $touched {string map {\\ {}} $net}]} {
        incr dropped
    } else {
        lappend kept {*}$entry
    }
    incr index 2
}
set handle [open $out/route_drc.rpt w]
if {[llength $kept]} {
    puts $handle [join $kept "\n"]
}
close $handle
puts "held-net route: [expr {[llength $kept] / 3}] router violations, $dropped of held nets in clock keepouts left out"
check_antennas -report_file $out/antennas.txt

# ROUTED NETS
foreach name $touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        error "held-net route: $name is left without a route"
    }
}
# TOUCHED NETS ALONE
# The held nets' shapes were only obstacles here. The splice takes the touched nets'
# wires from this DEF and everything else from the edited one.
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        $net destroySWires
        $net clearSpecial
    }
}
foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
}
write_def $out/routed.def
