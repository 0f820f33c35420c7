# TIE CELLS

# Leaf loads of a constant net, as {iterm value}, through buffers and inverters. The
# repeaters passed go into the list named by repeaters. Returns "" where a net on the way
# reaches a port, which leaves that tree as it is.
proc tie_leaves {net value repeaters_name} {
    upvar 1 $repeaters_name repeaters
    if {[llength [$net getBTerms]]} {
        return ""
    }
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[scan_is_repeater $inst] && ![string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
            set next [[lindex [scan_pins $inst out] 0] getNet]
            if {$next eq "NULL"} {
                lappend repeaters $inst
                continue
            }
            set below [tie_leaves $next [expr {[scan_is_inverter $inst] ? !$value : $value}] repeaters]
            if {$below eq ""} {
                return ""
            }
            lappend repeaters $inst
            lappend leaves {*}$below
        } else {
            lappend leaves [list $iterm $value]
        }
    }
    return $leaves
}

# Synthesis gives each constant a single tie cell for the whole block, and placement and
# repair grow trees of buffers and inverters under it. A constant's net is untimed in the
# flow, so such a tree escapes the data slew limit, which sign-off still holds it to (a
# buf_1 on 0.2 pF of reset pins read 1.28 ns). Each tree is taken out, and every group of
# at most eight nearby loads gets a tie cell of its own. Spare cells keep their own ties.
proc split_tie_nets {{fanout 8}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set masters [dict create 1 [$db findMaster sg13g2_tiehi] 0 [$db findMaster sg13g2_tielo]]
    set pins [dict create 1 L_HI 0 L_LO]
    set trees 0
    set removed 0
    set loads [dict create 0 {} 1 {}]
    set ties [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} && ![string match spare_* [$inst getName]] ? $inst : [continue]}
    }]
    foreach inst $ties {
        set name [[$inst getMaster] getName]
        set net [[lindex [scan_pins $inst out] 0] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set repeaters {}
        set leaves [tie_leaves $net [expr {$name eq "sg13g2_tiehi"}] repeaters]
        if {$leaves eq ""} {
            continue
        }
        foreach leaf $leaves {
            lassign $leaf iterm value
            $iterm disconnect
            dict lappend loads $value $iterm
        }
        set nets {}
        foreach repeater [concat [list $inst] $repeaters] {
            foreach iterm [scan_pins $repeater out] {
                if {[$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
            odb::dbInst_destroy $repeater
        }
        foreach out [lsort -unique $nets] {
            if {![llength [$out getITerms]] && ![llength [$out getBTerms]]} {
                odb::dbNet_destroy $out
            }
        }
        incr removed [llength $repeaters]
        incr trees
    }

    set count 0
    dict for {value group_loads} $loads {
        if {![llength $group_loads]} {
            continue
        }
        foreach group [scan_groups $group_loads $fanout] {
            set xs [lmap load $group {lindex [scan_center $load] 0}]
            set ys [lmap load $group {lindex [scan_center $load] 1}]
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            set cell [scan_new_buffer [dict get $masters $value] tie_cell_$count $x $y]
            set tie_net [odb::dbNet_create $block tie_net_$count]
            [$cell findITerm [dict get $pins $value]] connect $tie_net
            foreach load $group {
                $load connect $tie_net
            }
            incr count
        }
    }
    puts "ties: $trees constant trees with $removed repeaters give way to $count tie cells of at most $fanout loads"
    return $count
}
