source flow/lib/kit.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl

read_lefs $blocks
read_def $::env(DEF)
set block [ord::get_db_block]

proc port_net {name} {
    return [[[ord::get_db_block] findBTerm $name] getNet]
}

proc input_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# CHAIN MEMBERS
# Back from scan_out[bit] to the scan input: each flop of the chain in shift order, with
# the pin that reads its Q on the way to the next flop or the port.
proc chain_members {bit} {
    set members {}
    set net [port_net "scan_out\[$bit\]"]
    set reader NULL
    while {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "chain $bit: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            set members [linsert $members 0 [list $inst $reader]]
            set reader [$inst findITerm SCD]
        } else {
            set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $inputs] != 1} {
                error "chain $bit: [$inst getName] is not a repeater"
            }
            set reader [lindex $inputs 0]
        }
        set net [$reader getNet]
    }
    return $members
}

proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Moves the first flop of one chain to the head or the end of another.
proc move_flop {from into place} {
    lassign [lindex [chain_members $from] 0] moved moved_reader
    reconnect $moved_reader [[$moved findITerm SCD] getNet]
    set members [chain_members $into]
    if {$place eq "head"} {
        set first [lindex $members 0 0]
        reconnect [$moved findITerm SCD] [[$first findITerm SCD] getNet]
        reconnect [$first findITerm SCD] [[$moved findITerm Q] getNet]
    } else {
        lassign [lindex $members end] last last_reader
        reconnect $last_reader [[$moved findITerm Q] getNet]
        reconnect [$moved findITerm SCD] [[$last findITerm Q] getNet]
    }
    puts "broken: [$moved getName] moved from chain $from to the $place of chain $into"
}

# CASES
set case $::env(CASE)
switch $case {
    cut {
        # The chain's scan-in connection is taken off its first cell.
        set load [lindex [input_loads [port_net {scan_in[3]}]] 0]
        $load disconnect
        puts "broken: [[$load getInst] getName]/[[$load getMTerm] getName] taken off scan_in\[3\]"
    }
    swap {
        set first [input_loads [port_net {scan_in[3]}]]
        set second [input_loads [port_net {scan_in[4]}]]
        foreach iterm $first {
            reconnect $iterm [port_net {scan_in[4]}]
        }
        foreach iterm $second {
            reconnect $iterm [port_net {scan_in[3]}]
        }
        puts "broken: scan_in\[3\] and scan_in\[4\] swapped"
    }
    port {
        set port [$block findBTerm {scan_out[10]}]
        odb::dbBTerm_destroy $port
        puts "broken: port scan_out\[10\] removed"
    }
    extra {
        set net [odb::dbNet_create $block scan_extra]
        odb::dbBTerm_create $net {scan_out[11]}
        puts "broken: port scan_out\[11\] added"
    }
    moved {
        move_flop 10 0 end
    }
    domain {
        move_flop 58 44 end
    }
    late {
        # An ordinary flop, the head of a core chain that starts with one, is put ahead of
        # a chain that starts with a late register.
        set bits [dict get $scan_chains core_clk]
        set late_heads {}
        set plain_heads {}
        foreach bit $bits {
            if {[[lindex [chain_members $bit] 0 0] getName] in $scan_late_registers} {
                lappend late_heads $bit
            } else {
                lappend plain_heads $bit
            }
        }
        if {![llength $late_heads] || ![llength $plain_heads]} {
            error "no core chain starts with a late register, or none with an ordinary one"
        }
        move_flop [lindex $plain_heads 0] [lindex $late_heads 0] head
    }
    clock {
        set pin [[$block findInst u_part2] findITerm core_clk]
        reconnect $pin [port_net apb_pclk]
        puts "broken: u_part2/core_clk moved to apb_pclk"
    }
    pass {
        set first [$block findBTerm {scan_out[0]}]
        set second [$block findBTerm {scan_out[11]}]
        set first_net [$first getNet]
        set second_net [$second getNet]
        $first disconnect
        $second disconnect
        $first connect $second_net
        $second connect $first_net
        puts "broken: scan_out\[0\] and scan_out\[11\] swapped"
    }
    default {
        error "unknown case $case"
    }
}

write_def $::env(OUT)
