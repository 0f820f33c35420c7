source flow/lib/kit.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl

# LAYOUT
# A database of the router, or else a DEF with the kit's and the partition's LEF views.
if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
} else {
    read_lefs $blocks
    read_def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$::env(BUILD_DIR)/placed.def"}]
}
set block [ord::get_db_block]

# SETTINGS
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set except_patterns [setting SCAN_EXCEPT {}]       ;# flops allowed off the chains
set max_fanout [setting SCAN_FANOUT 8]
set chain_file [setting SCAN_CHAIN_FILE {}]
set max_length 700                                 ;# flops a chain

set violations 0
proc violation {text} {
    global violations
    puts "VIOLATION: $text"
    incr violations
}

# CELL CLASSES
proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc is_repeater {inst} {
    if {[[$inst getMaster] isBlock] || [is_flop $inst]} {
        return 0
    }
    return [expr {[llength [signal_pins $inst in]] == 1 && [llength [signal_pins $inst out]] == 1}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# CLOCK DOMAINS
proc clock_port {pin} {
    set net [$pin getNet]
    for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return undriven
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] findMTerm GCLK] ne "NULL"} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[is_repeater $cell]} {
            set net [[lindex [signal_pins $cell in] 0] getNet]
        } else {
            return "cell [$cell getName]"
        }
    }
    return unconnected
}

set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        lappend flops $inst
        dict set domain [$inst getName] [clock_port [$inst findITerm CLK]]
    }
}

# EXPECTED CHAINS
# Each chain bit with its clock, and at the top the partition pin that it passes through,
# all from the placement settings. The top's bits below its own chains belong to the
# partitions, in groups of the partition's chain count.
set expected [dict create]
dict for {clock bits} $scan_chains {
    foreach bit $bits {
        dict set expected $bit [list $clock {}]
    }
}
if {$block_name eq "aoa_top"} {
    set partition_settings [interp create]
    $partition_settings eval {source flow/aoa_part/setup.tcl}
    set partition_chains [$partition_settings eval {set scan_chains}]
    interp delete $partition_settings
    set partition_clocks [dict create]
    dict for {clock bits} $partition_chains {
        foreach bit $bits {
            dict set partition_clocks $bit $clock
        }
    }
    set partition_count [dict size $partition_clocks]
    set first_own [tcl::mathfunc::min {*}[dict keys $expected]]
    if {$first_own % $partition_count} {
        violation "the top's own chains start at bit $first_own, not after whole groups of $partition_count partition chains"
    }
    for {set bit 0} {$bit < $first_own} {incr bit} {
        set index [expr {$bit % $partition_count}]
        if {![dict exists $partition_clocks $index]} {
            violation "the partition has no chain $index"
            continue
        }
        dict set expected $bit [list [dict get $partition_clocks $index] [list u_part[expr {$bit / $partition_count}] $index]]
    }
}

# Each clock's flops are cut into runs of equal length, in the order of its chain bits.
set population [dict create]
foreach inst $flops {
    dict incr population [dict get $domain [$inst getName]]
}
set expected_length [dict create]
dict for {clock bits} $scan_chains {
    set members [expr {[dict exists $population $clock] ? [dict get $population $clock] : 0}]
    set count [llength $bits]
    set index 0
    foreach bit $bits {
        dict set expected_length $bit [expr {$members / $count + ($index < $members % $count)}]
        incr index
    }
}

# LATE OFFSET GROUP
# Capture registers of the named ports, through port buffers, and the named registers.
set late [dict create]
foreach name $scan_late_registers {
    dict set late $name 1
}
set pending {}
foreach bterm [$block getBTerms] {
    foreach pattern $scan_late_inputs {
        if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend pending [$bterm getNet]
        }
    }
}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
            dict set late [$inst getName] 1
        } elseif {[is_repeater $inst]} {
            lappend pending [[lindex [signal_pins $inst out] 0] getNet]
        }
    }
}

# CHAIN TRACE
# From each scan output back to a scan input: through repeaters, from a flop's Q to its
# SCD, and through a partition from its scan_out[k] pin to its scan_in[k] pin.
proc trace_chain {bterm} {
    set flops {}
    set passes {}
    set inverted 0
    set net [$bterm getNet]
    set visited [dict create]
    while {1} {
        if {$net eq "NULL"} {
            return [list unconnected $flops $passes $inverted]
        }
        if {[dict exists $visited [$net getName]]} {
            return [list loop $flops $passes $inverted]
        }
        dict set visited [$net getName] 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list [$port getName] $flops $passes $inverted]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list undriven $flops $passes $inverted]
        }
        set inst [$driver getInst]
        set pin [[$driver getMTerm] getName]
        if {[is_flop $inst] && [$inst findITerm SCD] ne "NULL"} {
            set flops [linsert $flops 0 $inst]
            if {$pin eq "Q_N"} {
                set inverted [expr {!$inverted}]
            }
            set net [[$inst findITerm SCD] getNet]
        } elseif {[is_repeater $inst]} {
            if {[string match *inv* [[$inst getMaster] getName]]} {
                set inverted [expr {!$inverted}]
            }
            set net [[lindex [signal_pins $inst in] 0] getNet]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
            set passes [linsert $passes 0 [list [$inst getName] $index [llength $flops]]]
            set net [[$inst findITerm "scan_in\[$index\]"] getNet]
        } else {
            return [list "cell [$inst getName]" $flops $passes $inverted]
        }
    }
}

set on_chain [dict create]
set chain_lines {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction bit] && ![dict exists $expected $bit]} {
        violation "port [$bterm getName] belongs to no chain of the settings"
    }
}
puts [format "%-5s %-10s %6s %-8s %-8s %s" chain domain length crosses sync_end passes]
foreach bit [lsort -integer [dict keys $expected]] {
    lassign [dict get $expected $bit] clock pass
    set bterm [$block findBTerm "scan_out\[$bit\]"]
    if {$bterm eq "NULL" || [$block findBTerm "scan_in\[$bit\]"] eq "NULL"} {
        violation "chain $bit lacks its scan_in\[$bit\] or scan_out\[$bit\] port"
        continue
    }
    lassign [trace_chain $bterm] source chain passes inverted
    if {$source ne "scan_in\[$bit\]"} {
        violation "scan_out\[$bit\] is reached from $source, not from scan_in\[$bit\]"
    }
    set chain_domain [expr {[llength $chain] ? [dict get $domain [[lindex $chain 0] getName]] : "partition"}]
    set crosses no
    set seen_plain 0
    foreach inst $chain {
        set name [$inst getName]
        if {[dict get $domain $name] ne $clock} {
            set crosses yes
            violation "chain $bit ($clock) holds $name of [dict get $domain $name]"
        }
        if {[dict exists $on_chain $name]} {
            violation "$name is on chains [dict get $on_chain $name] and $bit"
        }
        dict set on_chain $name $bit
        if {[dict exists $late $name]} {
            if {$seen_plain} {
                violation "chain $bit: late register $name follows an earlier-clocked flop"
            }
        } else {
            set seen_plain 1
        }
    }
    set sync_end no
    if {[llength $chain] && [regexp {\.stage1(\$|$)} [[lindex $chain end] getName]]} {
        set sync_end yes
        violation "chain $bit ends on the synchronizer stage [[lindex $chain end] getName]"
    }

    # A partition chain passes through its own partition pin and holds no flop of the
    # top, and that partition's clock pin is on the same clock as the chain.
    set pass_text [join [lmap item $passes {format "%s.%s" [lindex $item 0] [lindex $item 1]}] ,]
    if {[llength $pass]} {
        lassign $pass part index
        if {[llength $chain] || [llength $passes] != 1 || [lrange [lindex $passes 0] 0 1] ne $pass} {
            violation "chain $bit passes [expr {[llength $passes] ? $pass_text : "no partition"}] with [llength $chain] flops of the top, not $part.$index alone"
        }
        set part_inst [$block findInst $part]
        set part_clock [expr {$part_inst eq "NULL" ? "NULL" : [$part_inst findITerm $clock]}]
        if {$part_clock eq "NULL" || [clock_port $part_clock] ne $clock} {
            violation "chain $bit: the clock pin $part/$clock is not on $clock"
        }
    } else {
        if {[llength $passes]} {
            violation "chain $bit of the level's own flops passes $pass_text"
        }
        set length [llength $chain]
        if {$length != [dict get $expected_length $bit]} {
            violation "chain $bit holds $length flops, not the [dict get $expected_length $bit] of an even cut of $clock"
        }
        if {$length > $max_length} {
            violation "chain $bit holds $length flops, over $max_length"
        }
    }
    puts [format "%-5s %-10s %6d %-8s %-8s %s" $bit $chain_domain [llength $chain] $crosses $sync_end $pass_text]
    set pass_index [expr {[llength $passes] ? [lindex $passes 0 1] : -1}]
    lappend chain_lines "$bit [llength $chain] $pass_index $inverted"
}

# COVERAGE
set off 0
foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $on_chain $name]} {
        continue
    }
    set excepted 0
    foreach pattern $except_patterns {
        if {[string match $pattern $name]} {
            set excepted 1
        }
    }
    if {!$excepted} {
        incr off
        if {$off <= 20} {
            violation "$name ([dict get $domain $name]) is on no chain"
        }
    }
}
if {$off > 20} {
    violation "[expr {$off - 20}] more flops are on no chain"
}

# SPARE FLOPS
# The spare flops (spare_*) are scan flops of the core clock with D tied low, and are
# chain members like any other flop, so that full scan holds and shift tests them.
set spare_flops 0
set spare_chains [dict create]
foreach inst $flops {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    incr spare_flops
    if {[dict get $domain $name] ne "core_clk"} {
        violation "spare flop $name is clocked from [dict get $domain $name], not core_clk"
    }
    if {[dict exists $on_chain $name]} {
        dict incr spare_chains [dict get $on_chain $name]
    }
}
if {$spare_flops} {
    set per_chain [dict values $spare_chains]
    puts [format "spare flops: %d, %d on %d chains, %d to %d a chain" $spare_flops \
        [tcl::mathop::+ 0 {*}$per_chain] [dict size $spare_chains] \
        [tcl::mathfunc::min {*}$per_chain] [tcl::mathfunc::max {*}$per_chain]]
} else {
    puts "spare flops: none"
}

# SCAN ENABLE
# Every scan flop's SCE is reached from scan_en through buffers and inverter pairs, none
# with more loads than the fanout limit. Repair may put an inverter pair into the tree,
# so inverters are followed and counted, and an odd count at an SCE is a violation.
set reached [dict create]
set inverted 0
set widest 0
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending]} {
    lassign [lindex $pending end] net parity
    set pending [lrange $pending 0 end-1]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set widest [expr {max($widest, [llength $loads])}]
    if {[llength $loads] > $max_fanout} {
        violation "scan enable net [$net getName] has [llength $loads] loads"
    }
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set inverter [string match *inv* [[$inst getMaster] getName]]
            lappend pending [list [[lindex [signal_pins $inst out] 0] getNet] [expr {$parity ^ $inverter}]]
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            if {$parity} {
                incr inverted
            } else {
                dict set reached [$inst getName] 1
            }
        }
    }
}
if {$inverted} {
    violation "$inverted scan flops' SCE are reached from scan_en through an odd number of inverters"
}
set missed 0
foreach inst $flops {
    if {[$inst findITerm SCE] ne "NULL" && ![dict exists $reached [$inst getName]]} {
        incr missed
    }
}
if {$missed} {
    violation "$missed scan flops' SCE are not driven from scan_en through buffers and inverter pairs"
}

# SUMMARY
puts "chains: [dict size $expected], flops: [llength $flops], on chains: [dict size $on_chain], late group: [dict size $late], scan enable fanout at most $widest"
if {$chain_file ne ""} {
    set channel [open $chain_file w]
    puts $channel [join $chain_lines \n]
    close $channel
}
if {$violations} {
    puts "scan chains: $violations violations"
    exit 1
}
puts "scan chains: pass"
