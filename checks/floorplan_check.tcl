source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$::env(BUILD_DIR)/placed.def"}]

read_lefs $blocks
read_def $def_file
set block [ord::get_db_block]

set failures 0
proc expect {condition text} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr failures
    }
}

proc box_um {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Edge of the die that a pin lies on, and its centre along that edge.
proc pin_side {bterm} {
    set die [box_um [[ord::get_db_block] getDieArea]]
    lassign $die dx0 dy0 dx1 dy1
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            set layer [[$box getTechLayer] getName]
            set cx [expr {($x0 + $x1) / 2}]
            set cy [expr {($y0 + $y1) / 2}]
            if {abs($y1 - $dy1) < 0.01} { return [list top $cx $layer] }
            if {abs($y0 - $dy0) < 0.01} { return [list bottom $cx $layer] }
            if {abs($x0 - $dx0) < 0.01} { return [list left $cy $layer] }
            if {abs($x1 - $dx1) < 0.01} { return [list right $cy $layer] }
        }
    }
    return [list none 0 none]
}

proc signal_bterms {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found $bterm
                break
            }
        }
    }
    return $found
}

# Every signal pin matching the patterns lies on the edge, between low and high, on one of the layers.
proc expect_pins {patterns edge low high layers} {
    set bterms [signal_bterms $patterns]
    set wrong {}
    foreach bterm $bterms {
        lassign [pin_side $bterm] side position layer
        if {$side ne $edge || $position < $low || $position > $high || $layer ni $layers} {
            lappend wrong "[$bterm getName] ($side [format %.1f $position] $layer)"
        }
    }
    expect {[llength $bterms] > 0 && ![llength $wrong]} \
        [format "%d pins %s on the %s edge within %.1f..%.1f um on %s %s" [llength $bterms] $patterns $edge $low $high $layers \
        [expr {[llength $wrong] ? "; misplaced: [lrange $wrong 0 4]" : ""}]]
}

proc expect_macro {inst orient} {
    expect {[$inst getOrient] eq $orient} "[$inst getName] is $orient (found [$inst getOrient])"
}

# No standard cell inside the box, given in microns.
proc expect_free {box text} {
    set inside {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        if {[overlaps [box_um [$inst getBBox]] $box]} {
            lappend inside [$inst getName]
        }
    }
    expect {![llength $inside]} "$text is free of cells ([llength $inside] inside)"
}

proc std_cells_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
expect {$unplaced == 0} "every instance is placed ($unplaced unplaced)"

# SCAN
set plain [llength [concat [std_cells_matching sg13g2_dfrbp_*] [std_cells_matching sg13g2_dfrbpq_*]]]
set scan [concat [std_cells_matching sg13g2_sdfrbp_*] [std_cells_matching sg13g2_sdfrbpq_*]]
expect {$plain == 0 && [llength $scan] > 0} "flops are scan flops ([llength $scan] scan, $plain plain)"

# The scan enable reaches every SCE pin, through buffers and inverter pairs at most.
set enable_nets [list [list [[$block findBTerm $scan_enable_port] getNet] 0]]
set reached {}
while {[llength $enable_nets]} {
    lassign [lindex $enable_nets 0] net inverted
    set enable_nets [lrange $enable_nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend enable_nets [list [[$inst findITerm X] getNet] $inverted]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend enable_nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } elseif {[[$iterm getMTerm] getName] eq "SCE" && !$inverted} {
            dict set reached [$inst getName] 1
        }
    }
}
set missed 0
foreach inst $scan {
    if {![dict exists $reached [$inst getName]]} {
        incr missed
    }
}
expect {$missed == 0} "scan enable reaches every scan flop ($missed of [llength $scan] missed)"

# ROUTING LAYERS
set top_layer [expr {$block_name eq "aoa_part" ? "Metal5" : "TopMetal1"}]
expect {$max_signal_layer eq $top_layer} "signals route up to $max_signal_layer (limit $top_layer)"
set supply_layer [expr {$block_name eq "aoa_part" ? "TopMetal1" : "TopMetal2"}]
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_pins [[$box getTechLayer] getName]
            }
        }
    }
}
expect {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq [list $supply_layer]} \
    "supply pins are on $supply_layer (found [lsort -unique $supply_pins])"

if {$block_name eq "aoa_part"} {
    # UTILIZATION
    set utilization [expr {([std_cell_area] + [macro_area]) / $core_area}]
    expect {$target_utilization == 0.62} "target utilization is 62% (setting [expr {100 * $target_utilization}]%)"
    expect {abs($utilization - 0.62) <= 0.03} [format "placed utilization %.1f%% is within 3 points of 62%%" [expr {100 * $utilization}]]

    # MACROS
    set chunk_ram [find_macro u_chunk_ram*]
    set state_ram [find_macro u_state_ram*]
    set snap_ram [find_macro u_snap_ram*]
    expect_macro $chunk_ram MX
    expect_macro $state_ram R0
    expect_macro $snap_ram R0
    lassign [box_um [$chunk_ram getBBox]] x0 y0 x1 y1
    expect {abs($y0 - $core_y0) < 0.5 && $core_x1 - $x1 < 1.0} "u_chunk_ram stands on the south edge, east-aligned"
    expect {$x0 - $core_x0 >= $pin_column - 1.0} [format "west column of %.1f um beside u_chunk_ram" [expr {$x0 - $core_x0}]]
    lassign [box_um [$state_ram getBBox]] x0 y0 x1 y1
    expect {$core_y1 - $y1 < 0.5 && abs($x0 - $core_x0) < 0.5} "u_state_ram stands on the north edge, west-aligned"
    expect {$core_x1 - $x1 >= $pin_column - 1.0} [format "east column of %.1f um beside u_state_ram" [expr {$core_x1 - $x1}]]
    set state_bottom $y0
    lassign [box_um [$snap_ram getBBox]] x0 y0 x1 y1
    expect {$core_x1 - $x1 < 1.0 && $y1 <= $state_bottom - $pin_field_gap + 0.5} "u_snap_ram stands on the east edge, below the state RAM's pin field"

    # KEEP-OUTS
    foreach ram [list $chunk_ram $state_ram $snap_ram] {
        lassign [box_um [$ram getBBox]] x0 y0 x1 y1
        expect_free [list [expr {$x0 - $macro_halo_x}] [expr {$y0 - $macro_halo_y}] [expr {$x1 + $macro_halo_x}] [expr {$y1 + $macro_halo_y}]] \
            "halo of [$ram getName]"
    }

    # PINS
    expect {$pin_layers eq {Metal2 Metal4}} "pin layers are Metal2 and Metal4 ($pin_layers)"
    expect_pins {smp_*} bottom $core_x0 [expr {$core_x0 + $pin_column}] $pin_layers
    expect_pins {core_* scan_* open_* snap_* chunk_tick} top [expr {$core_x1 - $pin_column}] $core_x1 $pin_layers
} else {
    set partitions [lmap index {0 1 2 3} { find_macro u_part$index }]
    set rams [list [find_macro u_cov_ram0*] [find_macro u_cov_ram1*] [find_macro u_manifold_ram*] [find_macro u_result_ram*]]

    # UTILIZATION
    # The top's own area is the core less the partitions.
    set partition_area 0.0
    foreach part $partitions {
        set partition_area [expr {$partition_area + [master_area [$part getMaster]]}]
    }
    set utilization [expr {([std_cell_area] + [macro_area] - $partition_area) / ($core_area - $partition_area)}]
    expect {$target_utilization == 0.64} "target utilization is 64% (setting [expr {100 * $target_utilization}]%)"
    expect {abs($utilization - 0.64) <= 0.03} [format "placed utilization of the top's own area %.1f%% is within 3 points of 64%%" [expr {100 * $utilization}]]

    # OUTLINE
    # Near 2:1 is taken as within 5% of it.
    lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
    set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
    expect {abs($aspect - 2.0) <= 0.1} [format "die of %.1f x %.1f um is %.2f:1, near 2:1" \
        [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]

    # PARTITIONS
    set previous ""
    foreach part $partitions {
        expect_macro $part R0
        lassign [box_um [$part getBBox]] x0 y0 x1 y1
        expect {$y0 - $core_y0 <= $sample_strip + 4.0} "[$part getName] stands on the south edge"
        if {$previous ne ""} {
            set gap [expr {$x0 - $previous}]
            expect {$gap > 0 && $gap <= 30.0} [format "[$part getName] is %.1f um from its west neighbour" $gap]
            expect_free [list $previous $y0 $x0 $y1] "channel west of [$part getName]"
        }
        set previous $x1
    }

    # TOP RAMS
    set previous $core_x0
    foreach ram $rams {
        expect_macro $ram R0
        lassign [box_um [$ram getBBox]] x0 y0 x1 y1
        expect {$core_y1 - $y1 < 0.5 && $x0 >= $previous} "[$ram getName] stands on the north edge, east of the one before"
        expect_free [list [expr {$x0 - $macro_halo_x}] [expr {$y0 - $macro_halo_y}] [expr {$x1 + $macro_halo_x}] $y1] \
            "halo of [$ram getName]"
        set previous $x1
    }

    # PINS
    expect {$pin_layers_vertical eq {Metal2 Metal4}} "vertical pin layers are Metal2 and Metal4 ($pin_layers_vertical)"
    set part_top [lindex [box_um [[lindex $partitions 0] getBBox]] 3]
    expect_pins {desc_*} left $part_top $die_y1 $pin_layers_horizontal
    foreach part $partitions index {0 1 2 3} {
        lassign [box_um [$part getBBox]] x0 y0 x1 y1
        expect_pins smp${index}_* bottom $x0 $x1 $pin_layers_vertical
    }
    set cov1_right [lindex [box_um [[lindex $rams 1] getBBox]] 2]
    set manifold_left [lindex [box_um [[lindex $rams 2] getBBox]] 0]
    set manifold_right [lindex [box_um [[lindex $rams 2] getBBox]] 2]
    set result_left [lindex [box_um [[lindex $rams 3] getBBox]] 0]
    set result_right [lindex [box_um [[lindex $rams 3] getBBox]] 2]
    expect_pins {core_* tbase_* scan_*} top $cov1_right $manifold_left $pin_layers_vertical
    expect_pins {apb_*} top $manifold_right $result_left $pin_layers_vertical
    expect_pins {res_*} top $result_right $die_x1 $pin_layers_vertical
    set middle [expr {($die_x0 + $die_x1) / 2}]
    lassign [pin_side [$block findBTerm core_clk]] side position layer
    expect {$side eq "top" && abs($position - $middle) < 5.0} [format "core_clk enters at the middle of the north edge (%.1f um)" $position]
}

puts "$block_name floorplan check: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
