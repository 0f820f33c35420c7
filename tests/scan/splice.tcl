# A bad chain for the chain check: the first flop of the last chain is taken out of it
# and spliced into the first chain of the level's own flops, after that chain's head.
read_db $::env(DB)
set block [ord::get_db_block]

proc scd_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}}]
}

# The first scan input down a net, through the buffers and delay cells that hold repair
# puts on shift paths.
proc next_scd {net} {
    set loads [scd_loads $net]
    if {[llength $loads]} {
        return [lindex $loads 0]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            set found [next_scd [[$inst findITerm X] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return {}
}

# First flop of a chain, if the level's own flops start it, on the scan input's net or
# else through buffers.
proc chain_head {bit {buffered 0}} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$bit\]"] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    return [expr {$buffered ? [next_scd $net] : [lindex [scd_loads $net] 0]}]
}

set bits [lsort -integer [lmap bterm [$block getBTerms] {
    expr {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] ? $bit : [continue]}
}]]
# A placed layout has chains that start on the scan input's net. A final one has a port
# buffer after every scan input, and its chains are followed through them.
set buffered 0
set own [lmap bit $bits {expr {[llength [chain_head $bit]] ? $bit : [continue]}}]
if {![llength $own]} {
    set buffered 1
    set own [lmap bit $bits {expr {[llength [chain_head $bit 1]] ? $bit : [continue]}}]
}
set from [lindex $own end]
set into [lindex $own 0]

# TAKE OUT
set moved [[chain_head $from $buffered] getInst]
set moved_q [[$moved findITerm Q] getNet]
set in_net [[$moved findITerm SCD] getNet]
set next [next_scd $moved_q]
if {$next ne ""} {
    $next disconnect
    $next connect $in_net
}

# SPLICE IN
set head [[chain_head $into $buffered] getInst]
set head_q [[$head findITerm Q] getNet]
set after [next_scd $head_q]
if {$after eq ""} {
    error "no scan input follows [$head getName]"
}
$after disconnect
$after connect $moved_q
[$moved findITerm SCD] disconnect
[$moved findITerm SCD] connect $head_q
puts "splice: [$moved getName] from chain $from into chain $into"

write_db $::env(OUT)/spliced.odb
