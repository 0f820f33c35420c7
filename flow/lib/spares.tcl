# SPARE CELLS

# One cluster: kit cells and their counts. Tie cells for the inputs come on top.
set spare_mix {
    sg13g2_inv_1      1
    sg13g2_nand2_1    1
    sg13g2_nor2_1     1
    sg13g2_and2_1     2
    sg13g2_or2_1      1
    sg13g2_xor2_1     1
    sg13g2_mux2_1     1
    sg13g2_a21oi_1    1
    sg13g2_o21ai_1    1
    sg13g2_buf_2      1
    sg13g2_antennanp  2
    sg13g2_sdfrbp_1   1
}
set spare_high_pins {RESET_B}     ;# tied high, every other input low
set spare_tie_fanout 8            ;# max_fanout of the tie cells in Liberty
set spare_distance 140.0          ;# um, farthest point of the grid's box from a grid point
set spare_row_width 19.2          ;# um, narrow enough for the gaps between the top RAMs

# A flop keeps its clock and scan pins: the clock goes to the core clock, SCE to the
# scan enable, and SCD is left to the stitcher. The diode's one pin stays open.
proc spare_is_flop {master} {
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

proc spare_kind {master_name} {
    return [string range $master_name [string length sg13g2_] end]
}

# Input pins that a spare cell ties, as {pin level}.
proc spare_tied_pins {master} {
    global spare_high_pins
    set tied {}
    if {[string match *antenna* [$master getName]]} {
        return $tied
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        set pin [$mterm getName]
        if {$pin in {CLK SCE SCD}} {
            continue
        }
        lappend tied [list $pin [expr {$pin in $spare_high_pins ? "high" : "low"}]]
    }
    return $tied
}

# Masters of one cluster in packing order, ties included.
proc spare_cluster_masters {} {
    global spare_mix spare_tie_fanout
    set db [ord::get_db]
    set masters {}
    set low 0
    set high 0
    foreach {name count} $spare_mix {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend masters $name
            foreach tied [spare_tied_pins $master] {
                incr [lindex $tied 1]
            }
        }
    }
    for {set index 0} {$index < ($low + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr index} {
        lappend masters sg13g2_tielo
    }
    for {set index 0} {$index < ($high + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr index} {
        lappend masters sg13g2_tiehi
    }
    return $masters
}

# Area of one cluster in um2.
proc spare_cluster_area {} {
    set area 0.0
    foreach name [spare_cluster_masters] {
        set area [expr {$area + [master_area [[ord::get_db] findMaster $name]]}]
    }
    return $area
}

# First fit by decreasing width into rows of one width. Returns the row count, the
# block's width in dbu and a list of {master row offset}.
proc spare_pack {masters} {
    global spare_row_width
    set db [ord::get_db]
    set sized [lsort -integer -decreasing -index 1 [lmap name $masters {
        list $name [[$db findMaster $name] getWidth]
    }]]
    set capacity [expr {max([dbu $spare_row_width], [lindex $sized 0 1])}]
    set filled {}
    set placed {}
    foreach item $sized {
        lassign $item name width
        set row 0
        while {$row < [llength $filled] && [lindex $filled $row] + $width > $capacity} {
            incr row
        }
        if {$row == [llength $filled]} {
            lappend filled 0
        }
        lappend placed [list $name $row [lindex $filled $row]]
        lset filled $row [expr {[lindex $filled $row] + $width}]
    }
    return [list [llength $filled] [tcl::mathfunc::max {*}$filled] $placed]
}

# Grid over a box, as columns and rows: the fewest points that leave no point of the box
# farther than the distance from a grid point, which is half the diagonal of one pitch.
proc spare_grid {width height distance} {
    set best {}
    for {set rows 1} {$rows <= 200} {incr rows} {
        set row_pitch [expr {double($height) / $rows}]
        if {$row_pitch >= 2 * $distance} {
            continue
        }
        set columns [expr {int(ceil($width / sqrt(4 * $distance ** 2 - $row_pitch ** 2) - 1e-9))}]
        set worst [expr {hypot(double($width) / $columns, $row_pitch) / 2}]
        if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1] ||
                ($columns * $rows == [lindex $best 0] * [lindex $best 1] && $worst < [lindex $best 2])} {
            set best [list $columns $rows $worst]
        }
    }
    return $best
}

# Free stretches of the rows, by the row's y in dbu: {x0 x1 orient}, less the placement
# blockages.
proc spare_free_rows {} {
    set block [ord::get_db_block]
    set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach cut $blockages {
            if {[$cut yMin] >= [$box yMax] || [$cut yMax] <= [$box yMin]} {
                continue
            }
            set next {}
            foreach piece $pieces {
                lassign $piece x0 x1
                if {[$cut xMin] >= $x1 || [$cut xMax] <= $x0} {
                    lappend next $piece
                    continue
                }
                if {[$cut xMin] > $x0} {
                    lappend next [list $x0 [$cut xMin]]
                }
                if {[$cut xMax] < $x1} {
                    lappend next [list [$cut xMax] $x1]
                }
            }
            set pieces $next
        }
        foreach piece $pieces {
            dict lappend rows [$box yMin] [list {*}$piece [$row getOrient]]
        }
    }
    return $rows
}

proc spare_intersect {first second} {
    set common {}
    foreach a $first {
        foreach b $second {
            set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
            set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$x1 > $x0} {
                lappend common [list $x0 $x1]
            }
        }
    }
    return $common
}

# Lower left corner, in dbu, of the place nearest the point where a block of rows x width
# fits in free rows, and its distance; empty if none lies within reach.
proc spare_find_place {free x y rows width reach} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set height [expr {$rows * $row_height}]
    set best {}
    foreach row_y [lsort -integer [dict keys $free]] {
        if {abs($row_y + $height / 2 - $y) > $reach} {
            continue
        }
        set stretches [lmap piece [dict get $free $row_y] {lrange $piece 0 1}]
        for {set index 1} {$index < $rows && [llength $stretches]} {incr index} {
            set above [expr {$row_y + $index * $row_height}]
            if {![dict exists $free $above]} {
                set stretches {}
                break
            }
            set stretches [spare_intersect $stretches [lmap piece [dict get $free $above] {lrange $piece 0 1}]]
        }
        foreach stretch $stretches {
            lassign $stretch x0 x1
            set left [expr {$x0 + (($x0 - [$core xMin]) % $site_width ? $site_width - ($x0 - [$core xMin]) % $site_width : 0)}]
            set right [expr {$x1 - $width}]
            if {$right < $left} {
                continue
            }
            set want [expr {min(max($x - $width / 2, $left), $right)}]
            set want [expr {[$core xMin] + (($want - [$core xMin]) / $site_width) * $site_width}]
            if {$want < $left} {
                set want [expr {$want + $site_width}]
            }
            set distance [expr {hypot($want + $width / 2.0 - $x, $row_y + $height / 2.0 - $y)}]
            if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 2])} {
                set best [list $want $row_y $distance]
            }
        }
    }
    return $best
}

proc spare_row_orient {free y x} {
    foreach piece [dict get $free $y] {
        lassign $piece x0 x1 orient
        if {$x >= $x0 && $x < $x1} {
            return $orient
        }
    }
    return R0
}

# INSERTION
# Clusters on a grid over the box of the level's registers, which is the partition's core
# and the top's band. A grid point whose cluster does not fit is moved to the nearest
# free rows within half a pitch, or dropped when none are there. Gates, ties and diodes
# are kept from repair; the flops stay free, since the tree builder cannot take a
# dont_touch flop (ODB-0370).
proc insert_spares {args} {
    global spare_distance spare_tie_fanout
    set options [dict create -clock core_clk -enable scan_en -distance $spare_distance]
    foreach {option value} $args {
        if {![dict exists $options $option]} {
            error "spares: unknown option $option"
        }
        dict set options $option $value
    }
    set block [ord::get_db_block]
    set db [ord::get_db]
    set clock_net [[$block findBTerm [dict get $options -clock]] getNet]
    set enable_net [[$block findBTerm [dict get $options -enable]] getNet]

    # GRID
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [spare_is_flop [$inst getMaster]]} {
            lassign [scan_center $inst] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $x0}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $y0}]
    lassign [spare_grid [microns $width] [microns $height] [dict get $options -distance]] columns rows worst
    set pitch_x [expr {double($width) / $columns}]
    set pitch_y [expr {double($height) / $rows}]
    puts [format "spares: grid of %d x %d over %.1f x %.1f um from (%.1f, %.1f), pitch %.1f x %.1f um, %.1f um from its farthest point" \
        $columns $rows [microns $width] [microns $height] [microns $x0] [microns $y0] \
        [microns $pitch_x] [microns $pitch_y] $worst]

    set masters [spare_cluster_masters]
    lassign [spare_pack $masters] block_rows block_width layout
    set free [spare_free_rows]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set reach [expr {max($pitch_x, $pitch_y) / 2}]

    # CLUSTERS
    set clusters 0
    set moved 0
    set dropped {}
    set touched_cells {}
    set touched_nets {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {round($x0 + ($column + 0.5) * $pitch_x)}]
            set y [expr {round($y0 + ($row + 0.5) * $pitch_y)}]
            set place [spare_find_place $free $x $y $block_rows $block_width $reach]
            if {$place eq ""} {
                lappend dropped [format "(%.0f, %.0f)" [microns $x] [microns $y]]
                continue
            }
            lassign $place left bottom distance
            if {$distance > [dbu 20.0]} {
                incr moved
            }
            set cluster spare_${column}_$row
            set count [dict create]
            set low {}
            set high {}
            foreach item $layout {
                lassign $item name block_row offset
                set master [$db findMaster $name]
                set kind [spare_kind $name]
                dict incr count $kind
                set inst [odb::dbInst_create $block $master ${cluster}_${kind}_[dict get $count $kind]]
                set inst_y [expr {$bottom + $block_row * $row_height}]
                $inst setOrient [spare_row_orient $free $inst_y [expr {$left + $offset}]]
                $inst setLocation [expr {$left + $offset}] $inst_y
                $inst setPlacementStatus PLACED
                foreach tied [spare_tied_pins $master] {
                    lappend [lindex $tied 1] [$inst findITerm [lindex $tied 0]]
                }
                if {[spare_is_flop $master]} {
                    [$inst findITerm CLK] connect $clock_net
                    [$inst findITerm SCE] connect $enable_net
                } else {
                    lappend touched_cells [$inst getName]
                }
            }

            # TIES
            # At most the tie cell's fanout on one tie net.
            foreach {level kind} {low tielo high tiehi} {
                set pins [set $level]
                for {set start 0} {$start < [llength $pins]} {incr start $spare_tie_fanout} {
                    set index [expr {$start / $spare_tie_fanout + 1}]
                    set tie [$block findInst ${cluster}_${kind}_$index]
                    set net [odb::dbNet_create $block ${cluster}_${level}_$index]
                    [lindex [scan_pins $tie out] 0] connect $net
                    foreach iterm [lrange $pins $start [expr {$start + $spare_tie_fanout - 1}]] {
                        $iterm connect $net
                    }
                    lappend touched_nets [$net getName]
                }
            }
            incr clusters
        }
    }
    global_connect
    if {[llength $touched_cells]} {
        set_dont_touch [get_cells $touched_cells]
        set_dont_touch [get_nets $touched_nets]
    }

    set area [expr {$clusters * [spare_cluster_area]}]
    set cells [std_cell_area]
    puts [format "spares: %d clusters of %d cells (%.1f um2 each), %d moved off their grid point, %d dropped %s" \
        $clusters [llength $masters] [spare_cluster_area] $moved [llength $dropped] $dropped]
    puts [format "spares: %.0f um2, %.2f%% of %.0f um2 of cells before them" $area [expr {100 * $area / ($cells - $area)}] [expr {$cells - $area}]]
    return $clusters
}
