# SCAN CHAIN STITCHING

# A flop has a clock pin and no gated clock output; a scan flop also has SCD and SCE.
proc scan_is_flop {master} {
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

proc scan_is_scan_flop {master} {
    return [expr {[scan_is_flop $master] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# Signal inputs and outputs of an instance.
proc scan_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Buffers, inverters and delay cells: one input, one output, no clock.
proc scan_is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [scan_is_flop $master]} {
        return 0
    }
    return [expr {[llength [scan_pins $inst in]] == 1 && [llength [scan_pins $inst out]] == 1}]
}

proc scan_is_inverter {inst} {
    return [string match *inv* [[$inst getMaster] getName]]
}

# Clock port that a clock pin is reached from, through repeaters and clock gates.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            return "undriven:[$net getName]"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[scan_is_repeater $inst]} {
            set net [[lindex [scan_pins $inst in] 0] getNet]
        } else {
            return "cell:[$inst getName]"
        }
    }
    return "unconnected"
}

# First stage of a synchronizer (lib_sync, lib_reset_sync).
proc scan_is_sync_first {name} {
    return [regexp {\.stage1(\$|$)} $name]
}

proc scan_center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order: bands across the longer side of the flops' bounding box, run in
# turn in each direction. The band height is the mean spacing of the flops, so that a
# hop is about as long across a band as along it.
proc scan_serpentine {insts} {
    if {[llength $insts] < 2} {
        return $insts
    }
    set points {}
    foreach inst $insts {
        lappend points [list $inst {*}[scan_center $inst]]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
    set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
    set band [expr {max(1, int(sqrt(double($width) * $height / [llength $insts])))}]
    set keys {}
    foreach point $points {
        lassign $point inst x y
        if {$width >= $height} {
            set along [expr {$x - [lindex $xs 0]}]
            set across [expr {($y - [lindex $ys 0]) / $band}]
        } else {
            set along [expr {$y - [lindex $ys 0]}]
            set across [expr {($x - [lindex $xs 0]) / $band}]
        }
        if {$across % 2} {
            set along [expr {-$along}]
        }
        lappend keys [list $inst $across $along]
    }
    set keys [lsort -integer -index 2 $keys]
    set keys [lsort -integer -index 1 $keys]
    return [lmap key $keys {lindex $key 0}]
}

# Flops whose data input is driven from the given ports through repeaters.
proc scan_port_registers {patterns} {
    set block [ord::get_db_block]
    set found {}
    set nets {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend nets [$bterm getNet]
                break
            }
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[scan_is_flop [$inst getMaster]] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found [$inst getName]
            } elseif {[scan_is_repeater $inst]} {
                lappend nets [[lindex [scan_pins $inst out] 0] getNet]
            }
        }
    }
    return [lsort -unique $found]
}

# Sinks of a net through repeaters, with the repeaters met on the way. Every sink must
# see the net's own polarity.
proc scan_tree_sinks {net} {
    set sinks {}
    set repeaters {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending end] net inverted
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[scan_is_repeater $inst]} {
                lappend repeaters $inst
                lappend pending [list [[lindex [scan_pins $inst out] 0] getNet] [expr {$inverted ^ [scan_is_inverter $inst]}]]
            } elseif {$inverted} {
                error "scan: [$inst getName]/[[$iterm getMTerm] getName] sees the scan enable inverted"
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $sinks $repeaters]
}

proc scan_new_buffer {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $width / 2}] $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Split sinks into groups of at most fanout, by recursive halving along the longer side.
proc scan_groups {sinks fanout} {
    if {[llength $sinks] <= $fanout} {
        return [list $sinks]
    }
    set points [lmap sink $sinks {list $sink {*}[scan_center $sink]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set groups [expr {([llength $sinks] + $fanout - 1) / $fanout}]
    set cut [expr {$fanout * (($groups + 1) / 2)}]
    set first [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 0}]
    set second [lmap point [lrange $points $cut end] {lindex $point 0}]
    return [concat [scan_groups $first $fanout] [scan_groups $second $fanout]]
}

# SCAN ENABLE TREE
# The repeaters that the enable already passes through are taken out and a tree of
# buffers is built from its sinks upwards, each buffer at the centre of its own sinks.
# One root buffer beside the port drives the top level.
proc buffer_scan_enable {port {fanout 8} {leaf_master sg13g2_buf_2} {upper_master sg13g2_buf_4}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    lassign [scan_tree_sinks $port_net] sinks repeaters

    foreach sink $sinks {
        $sink disconnect
    }
    foreach inst $repeaters {
        set out_net [[lindex [scan_pins $inst out] 0] getNet]
        odb::dbInst_destroy $inst
        if {$out_net ne "NULL"} {
            odb::dbNet_destroy $out_net
        }
    }

    set level 0
    set buffers 0
    set master [$db findMaster $leaf_master]
    while {[llength $sinks] > $fanout} {
        set inputs {}
        set index 0
        foreach group [scan_groups $sinks $fanout] {
            set xs [lmap sink $group {lindex [scan_center $sink] 0}]
            set ys [lmap sink $group {lindex [scan_center $sink] 1}]
            set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
            set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
            set name scan_enable_buffer_${level}_$index
            set buffer [scan_new_buffer $master $name $x $y]
            set net [odb::dbNet_create $block scan_enable_${level}_$index]
            [lindex [scan_pins $buffer out] 0] connect $net
            foreach sink $group {
                $sink connect $net
            }
            lappend inputs [lindex [scan_pins $buffer in] 0]
            incr index
            incr buffers
        }
        set sinks $inputs
        set master [$db findMaster $upper_master]
        incr level
    }

    # The root buffer takes the port's place as its only load.
    lassign [scan_center $bterm] x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 4000)}]
    set root [scan_new_buffer $master scan_enable_buffer_root $x $y]
    set net [odb::dbNet_create $block scan_enable_root]
    [lindex [scan_pins $root out] 0] connect $net
    foreach sink $sinks {
        $sink connect $net
    }
    [lindex [scan_pins $root in] 0] connect $port_net
    incr buffers
    puts "scan: enable $port reaches its sinks through [expr {$level + 1}] levels of $buffers buffers"
    return $buffers
}

# Take a net's driver away once nothing reads the net, and so on backwards, so that the
# tie-off behind an output port goes with it.
proc scan_remove_dead {net} {
    if {[llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
        return
    }
    set driver [scan_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] || [scan_is_flop [$inst getMaster]]} {
            return
        }
        set inputs [lmap iterm [scan_pins $inst in] {$iterm getNet}]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {$input ne "NULL"} {
                scan_remove_dead $input
            }
        }
    }
    odb::dbNet_destroy $net
}

proc scan_q_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    }
    return [$q getNet]
}

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block $name]
    }
    return [$bterm getNet]
}

proc scan_distance {from to} {
    lassign [scan_center $from] x0 y0
    lassign [scan_center $to] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# A buffer beside the source flop takes the hop's wire off the flop's own net.
proc scan_hop_buffer {source net master index} {
    lassign [scan_center $source] x y
    set buffer [scan_new_buffer $master scan_hop_buffer_$index $x [[$source getBBox] yMin]]
    set hop_net [odb::dbNet_create [ord::get_db_block] scan_hop_$index]
    [lindex [scan_pins $buffer in] 0] connect $net
    [lindex [scan_pins $buffer out] 0] connect $hop_net
    return $hop_net
}

# Chain order: the late offset group first, because a shift from a later-clocked flop
# into an earlier one only eases hold, then the rest in serpentine order. A
# synchronizer's first stage never ends a chain.
proc scan_order_chain {flops late} {
    set head {}
    set tail {}
    foreach inst $flops {
        if {[dict exists $late [$inst getName]]} {
            lappend head $inst
        } else {
            lappend tail $inst
        }
    }
    set chain [concat $head $tail]
    if {[scan_is_sync_first [[lindex $chain end] getName]]} {
        for {set index [expr {[llength $chain] - 1}]} {$index >= [llength $head]} {incr index -1} {
            if {![scan_is_sync_first [[lindex $chain $index] getName]]} {
                break
            }
        }
        if {$index < [llength $head]} {
            error "scan: a chain holds only late registers and synchronizer first stages"
        }
        set last [lindex $chain $index]
        set chain [lreplace $chain $index $index]
        lappend chain $last
    }
    return $chain
}

# STITCHING
# chains: clock port and the scan port bits of its chains, for example
# {core_clk {0 1 2 3} apb_pclk {4}}. late_inputs: ports whose capture registers form a
# late offset group. late_registers: further late registers by instance name.
proc stitch_scan_chains {args} {
    set options [dict create -enable scan_en -chains {} -late_inputs {} -late_registers {} \
        -in_port scan_in -out_port scan_out -fanout 8 -out_buffer sg13g2_buf_2 \
        -hop_length 100.0 -hop_buffer sg13g2_buf_2]
    foreach {option value} $args {
        if {![dict exists $options $option]} {
            error "scan: unknown option $option"
        }
        dict set options $option $value
    }
    set block [ord::get_db_block]

    # FLOPS BY CLOCK DOMAIN
    set domains [dict create]
    set plain 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![scan_is_flop $master]} {
            continue
        }
        if {![scan_is_scan_flop $master]} {
            incr plain
            continue
        }
        dict lappend domains [scan_clock_root [$inst findITerm CLK]] $inst
    }
    if {$plain} {
        error "scan: $plain flops have no scan input"
    }
    dict for {root flops} $domains {
        if {![dict exists [dict get $options -chains] $root]} {
            error "scan: [llength $flops] flops clocked from $root, which has no chain"
        }
    }

    set late [dict create]
    foreach name [concat [scan_port_registers [dict get $options -late_inputs]] [dict get $options -late_registers]] {
        dict set late $name 1
    }

    # CHAINS
    # Each domain's serpentine is cut into as many runs of equal length as it has chains.
    # A hop that crosses a macro or a channel gets a buffer beside its source flop, so that
    # the flop's functional net does not carry the hop's wire.
    set report {}
    set hops 0
    set hop_length [expr {round([dict get $options -hop_length] * [$block getDbUnitsPerMicron])}]
    set hop_master [[ord::get_db] findMaster [dict get $options -hop_buffer]]
    dict for {root bits} [dict get $options -chains] {
        if {![dict exists $domains $root]} {
            error "scan: no flops clocked from $root"
        }
        set order [scan_serpentine [dict get $domains $root]]
        set count [llength $bits]
        set start 0
        for {set index 0} {$index < $count} {incr index} {
            set length [expr {[llength $order] / $count + ($index < [llength $order] % $count)}]
            set chain [scan_order_chain [lrange $order $start [expr {$start + $length - 1}]] $late]
            incr start $length
            set bit [lindex $bits $index]

            set previous [scan_port_net "[dict get $options -in_port]\[$bit\]"]
            set source NULL
            foreach inst $chain {
                set scd [$inst findITerm SCD]
                $scd disconnect
                if {$source ne "NULL" && [scan_distance $source $inst] > $hop_length} {
                    set previous [scan_hop_buffer $source $previous $hop_master $hops]
                    incr hops
                }
                $scd connect $previous
                set previous [scan_q_net $inst]
                set source $inst
            }

            set out [$block findBTerm "[dict get $options -out_port]\[$bit\]"]
            set old [$out getNet]
            if {$old ne "NULL"} {
                $out disconnect
                scan_remove_dead $old
            }
            # The chain's last Q also feeds logic, so the chain ends at a buffer beside its
            # last flop. The port buffer stands at the port, since port buffers are kept
            # from repair, and the wire between the two is left to repair.
            set out_master [[ord::get_db] findMaster [dict get $options -out_buffer]]
            set end_net [odb::dbNet_create $block "scan_out_end_$bit"]
            lassign [scan_center [lindex $chain end]] x y
            set buffer [scan_new_buffer $out_master scan_end_buffer_$bit $x $y]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm X] connect $end_net
            set port_net [odb::dbNet_create $block "scan_out_$bit"]
            lassign [scan_center $out] x y
            set buffer [scan_new_buffer $out_master scan_out_buffer_$bit $x $y]
            [$buffer findITerm A] connect $end_net
            [$buffer findITerm X] connect $port_net
            $out connect $port_net

            set heads [llength [lmap inst $chain {expr {[dict exists $late [$inst getName]] ? 1 : [continue]}}]]
            lappend report [list $bit $root [llength $chain] $heads]
        }
    }

    puts "scan: $hops hops longer than [dict get $options -hop_length] um start at a buffer"
    buffer_scan_enable [dict get $options -enable] [dict get $options -fanout]

    foreach line [lsort -integer -index 0 $report] {
        lassign $line bit root length heads
        puts [format "scan: chain %2d %-10s %4d flops, %3d late first" $bit $root $length $heads]
    }
    return $report
}
