proc signal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc loads_of {net} {
    lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]
}

# ERRORS registers reached from a net, or escape when it also reaches any other
# register, macro or port.
proc reach {net} {
    global reached errors_registers
    if {[dict exists $reached $net]} {
        return [dict get $reached $net]
    }
    dict set reached $net {}
    set found {}
    if {[llength [$net getBTerms]]} {
        set found escape
    }
    foreach iterm [loads_of $net] {
        if {$found eq "escape"} {
            break
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            if {[$inst getName] in $errors_registers} {
                lappend found [$inst getName]
            } else {
                set found escape
            }
            continue
        }
        set output [signal_output $inst]
        if {$output eq ""} {
            continue
        }
        set further [reach $output]
        if {$further eq "escape"} {
            set found escape
        } else {
            lappend found {*}$further
        }
    }
    if {$found ne "escape"} {
        set found [lsort -unique $found]
    }
    dict set reached $net $found
    return $found
}

# ERRORS REGISTERS
set late_registers {}
set link_registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    if {[string match {u_apb_regs.late_errors\\\[*} [$inst getName]]} {
        lappend late_registers [$inst getName]
    } elseif {[string match {u_apb_regs.link_errors\\\[*} [$inst getName]]} {
        lappend link_registers [$inst getName]
    }
}
set errors_registers [lsort [concat $late_registers $link_registers]]
if {[llength $late_registers] != 16 || [llength $link_registers] != 16} {
    error "errors eco: [llength $late_registers] late and [llength $link_registers] link registers, not 16 and 16"
}

# TIMING BEFORE
# On the candidate's own extraction, where it lies beside the database.
set errors_pins [get_pins [lmap name $errors_registers {string cat $name /D}]]
proc report_errors {file} {
    global errors_pins
    set summary [open $file w]
    puts $summary [format "design setup slow %+.3f ns, hold fast %+.3f ns, %d slew and %d capacitance misses" \
        [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    close $summary
    report_checks -path_delay max -scenes slow -to $errors_pins -group_path_count 40 -format end >> $file
    report_checks -path_delay min -scenes fast -to $errors_pins -group_path_count 40 -format end >> $file
}
if {[file exists $layout/final_slow.spef] && [file exists $layout/final_fast.spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $layout/final_$corner.spef
    }
    report_errors $out/timing_before.txt
}

# CLEAR ROOT
# The clear is the one net that reaches every ERRORS register and nothing else, taken
# nearest to its source where buffers repeat it.
set reached [dict create]
set cone {}
set pending [lmap name $errors_registers {[[$block findInst $name] findITerm D] getNet}]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $cone [$net getName]]} {
        continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
    }
    dict set cone [$net getName] $net
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
}
set clear_nets {}
dict for {name net} $cone {
    if {[reach $net] eq $errors_registers} {
        lappend clear_nets $net
    }
}
set roots {}
foreach net $clear_nets {
    set inst [[$net getFirstOutput] getInst]
    set input [expr {[is_buffer $inst] ? [[lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet] : "NULL"}]
    if {$input eq "NULL" || $input ni $clear_nets} {
        lappend roots $net
    }
}
if {[llength $roots] != 1} {
    error "errors eco: [llength $roots] clear roots ([lmap net $roots {$net getName}])"
}
set root [lindex $roots 0]
set root_driver [[$root getFirstOutput] getInst]
puts "errors eco: clear root [$root getName], driven by [$root_driver getName] ([[$root_driver getMaster] getName])"

# CLEAR POLARITY
# No write means no clear, so the root's value with access_write at 0 is its idle value.
set write_pin [get_pins {u_apb_regs.access_write$_DFFE_PP_/Q}]
set_case_analysis 0 $write_pin
set idle [sta::pin_sim_logic_value [sta::db_to_sta_pin [$root getFirstOutput]]]
unset_case_analysis $write_pin
if {$idle ni {0 1}} {
    error "errors eco: the clear root is not held by access_write = 0 (value $idle)"
}
set root_polarity [expr {$idle == 0 ? "high" : "low"}]
puts "errors eco: the root is active $root_polarity"

# TREE AND LOADS
# Each load pin of the tree is classed by the half of ERRORS that it reaches and by the
# polarity of the clear that it sees.
set tree {}
set loads {}
proc walk {net polarity parent} {
    global tree loads late_registers
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set output [signal_output $inst]
            if {$output eq ""} {
                continue
            }
            set below [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? ($polarity eq "high" ? "low" : "high") : $polarity}]
            lappend tree [dict create inst $inst iterm $iterm net $net output $output polarity $polarity \
                parent $parent]
            walk $output $below $inst
            continue
        }
        set output [signal_output $inst]
        if {$output eq ""} {
            continue
        }
        set registers [reach $output]
        set late_count [llength [lmap name $registers {expr {$name in $late_registers ? $name : [continue]}}]]
        if {$late_count == [llength $registers]} {
            set half late
        } elseif {$late_count == 0} {
            set half link
        } else {
            error "errors eco: [$inst getName] reaches both halves of ERRORS"
        }
        lappend loads [dict create iterm $iterm inst $inst net $net polarity $polarity half $half parent $parent]
    }
}
walk $root $root_polarity ""
set report [open $out/cone.txt w]
puts $report "clear root [$root getName] active $root_polarity, driven by [$root_driver getName] [[$root_driver getMaster] getName]"
foreach node $tree {
    set inst [dict get $node inst]
    puts $report [format "tree  %-28s %-16s %-28s -> %-28s active %s" [$inst getName] [[$inst getMaster] getName] \
        [[dict get $node net] getName] [[dict get $node output] getName] [dict get $node polarity]]
}
foreach load $loads {
    set inst [dict get $load inst]
    puts $report [format "load  %-28s %-16s %-4s on %-28s active %-4s %s" [$inst getName] [[$inst getMaster] getName] \
        [[[dict get $load iterm] getMTerm] getName] [[dict get $load net] getName] [dict get $load polarity] [dict get $load half]]
}
close $report

# SOURCE OF THE NEW CLEARS
# The new gates take the active-high clear: the root itself, or the inverter on the root,
# which then stays in place.
set source ""
set source_buffer ""
if {$root_polarity eq "high"} {
    set source $root
} else {
    foreach node $tree {
        if {[dict get $node parent] eq "" && [string match sg13g2_inv_* [[[dict get $node inst] getMaster] getName]]} {
            set source [dict get $node output]
            set source_buffer [dict get $node inst]
            break
        }
    }
}
if {$source eq ""} {
    error "errors eco: no active-high clear net on the tree; a spare inverter would be needed"
}
set wdata_nets [dict create \
    late [[[$block findInst {u_apb_regs.access_wdata\[0\]$_DFFE_PP_}] findITerm Q] getNet] \
    link [[[$block findInst {u_apb_regs.access_wdata\[16\]$_DFFE_PP_}] findITerm Q] getNet]]

# NEW NETS
# A tree buffer goes with the half that holds most loads below it. Loads of the other
# half below it are moved to their own half's net. Every pin of the old tree that is not
# on the path to the source moves.
set moves {}
proc majority {inst} {
    global loads tree
    set below [list $inst]
    set counts [dict create late 0 link 0]
    while {[llength $below]} {
        set below [lassign $below current]
        foreach load $loads {
            if {[dict get $load parent] eq $current} {
                dict incr counts [dict get $load half]
            }
        }
        foreach node $tree {
            if {[dict get $node parent] eq $current} {
                lappend below [dict get $node inst]
            }
        }
    }
    expr {[dict get $counts late] >= [dict get $counts link] ? "late" : "link"}
}
proc assign {parent half} {
    global tree loads moves source_buffer
    foreach node $tree {
        if {[dict get $node parent] ne $parent} {
            continue
        }
        set inst [dict get $node inst]
        if {$inst eq $source_buffer} {
            assign $inst ""
            continue
        }
        set own [majority $inst]
        if {$own ne $half} {
            lappend moves [list [dict get $node iterm] $own [dict get $node polarity]]
        }
        assign $inst $own
    }
    foreach load $loads {
        if {[dict get $load parent] eq $parent && [dict get $load half] ne $half} {
            lappend moves [list [dict get $load iterm] [dict get $load half] [dict get $load polarity]]
        }
    }
}
assign "" ""

# SPARE CELLS
# A spare is free while its output is open. Its cluster is the grid point in its name.
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [signal_output $inst] eq ""} {
        lappend spares $inst
    }
}
proc spare_cluster {name} {
    regexp {^spare_\d+_\d+} $name cluster
    return $cluster
}
puts "errors eco: [llength $spares] free spare cells"

# Clusters nearest the ERRORS registers, with their free cells by kind.
set middle [list 0.0 0.0]
foreach name $errors_registers {
    lassign [center [$block findInst $name]] x y
    set middle [list [expr {[lindex $middle 0] + $x / 32.0}] [expr {[lindex $middle 1] + $y / 32.0}]]
}
set clusters [dict create]
foreach inst $spares {
    dict lappend clusters [spare_cluster [$inst getName]] $inst
}
set nearby {}
dict for {cluster members} $clusters {
    set here [list 0.0 0.0]
    foreach inst $members {
        lassign [center $inst] x y
        set here [list [expr {[lindex $here 0] + $x}] [expr {[lindex $here 1] + $y}]]
    }
    set here [lmap value $here {expr {$value / [llength $members]}}]
    set kinds [dict create]
    foreach inst $members {
        dict incr kinds [[$inst getMaster] getName]
    }
    lappend nearby [list $cluster [distance $here $middle] $kinds]
}
set report [open $out/clusters.txt w]
puts $report [format "ERRORS registers centred at (%.1f, %.1f) um" {*}$middle]
foreach item [lrange [lsort -real -index 1 $nearby] 0 3] {
    lassign $item cluster gap kinds
    puts $report [format "%-12s %7.1f um  %s" $cluster $gap [join [lmap {kind count} $kinds {string cat $kind " " $count}] ", "]]
}
close $report

set used {}
proc nearest_spare {pattern points} {
    global spares used
    set best ""
    foreach inst $spares {
        if {$inst in $used || ![regexp $pattern [[$inst getMaster] getName]]} {
            continue
        }
        set here [center $inst]
        set cost 0
        foreach point $points {
            set cost [expr {$cost + [distance $here $point]}]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "errors eco: no free spare cell matches $pattern"
    }
    lappend used $best
    return $best
}

# The spares and their tie nets are kept from repair. The edit lifts that for each cell
# and net that it touches and puts it back afterwards.
set edits {}
set kept {}
set spare_inputs [dict create]
proc release {object} {
    global kept
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend kept $object
    }
}

# Connect a spare's inputs in order, and its output to a new net.
proc use_spare {inst inputs net_name} {
    global block edits spare_inputs
    dict set spare_inputs $inst $inputs
    set pins [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $pins] != [llength $inputs]} {
        error "errors eco: [$inst getName] has [llength $pins] inputs, not [llength $inputs]"
    }
    release $inst
    foreach iterm $pins net $inputs {
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            release $old
        }
        $iterm disconnect
        $iterm connect $net
        lappend edits [list [$inst getName] [[$iterm getMTerm] getName] [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
    }
    set net [odb::dbNet_create $block $net_name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
            lappend edits [list [$inst getName] [[$iterm getMTerm] getName] - $net_name]
        }
    }
    return $net
}

proc move_pin {iterm net} {
    global edits
    set old [$iterm getNet]
    release [$iterm getInst]
    release $old
    $iterm disconnect
    $iterm connect $net
    lappend edits [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$old getName] [$net getName]]
}

# PLACEMENT BEFORE
proc placement {} {
    lmap inst [[ord::get_db_block] getInsts] {
        list [$inst getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
    }
}
set placement_before [placement]

# EDIT
# Per half, a NAND2 of the clear and the half's write bit gives the active-low clear and
# an AND2 the active-high one. A net over the fanout limit is split by a spare buffer.
set spare_rows {}
foreach half {late link} {
    foreach polarity {high low} {
        set pins [lmap move $moves {expr {[lindex $move 1] eq $half && [lindex $move 2] eq $polarity ? [lindex $move 0] : [continue]}}]
        if {![llength $pins]} {
            continue
        }
        set name u_apb_regs.${half}_clear[expr {$polarity eq "low" ? "_n" : ""}]
        set points [lmap iterm $pins {center [$iterm getInst]}]
        lappend points [center [[$source getFirstOutput] getInst]] \
            [center [[[dict get $wdata_nets $half] getFirstOutput] getInst]]
        set pattern [expr {$polarity eq "low" ? {^sg13g2_nand2_\d+$} : {^sg13g2_and2_\d+$}}]
        set gate [nearest_spare $pattern $points]
        set net [use_spare $gate [list $source [dict get $wdata_nets $half]] $name]
        set pins [lsort -command {apply {{a b} {
            expr {[lindex [center [$a getInst]] 0] < [lindex [center [$b getInst]] 0] ? -1 : 1}}}} $pins]
        set branches 0
        while {[llength $pins] + $branches > $fanout_limit} {
            set group [lrange $pins end-[expr {$fanout_limit - 1}] end]
            set pins [lrange $pins 0 end-$fanout_limit]
            set buffer [nearest_spare {^sg13g2_buf_\d+$} [lmap iterm $group {center [$iterm getInst]}]]
            set branch [use_spare $buffer [list $net] ${name}_[incr branches]]
            foreach iterm $group {
                move_pin $iterm $branch
                lappend spare_rows [list $buffer $branch $iterm]
            }
        }
        foreach iterm $pins {
            move_pin $iterm $net
            lappend spare_rows [list $gate $net $iterm]
        }
    }
}

foreach object $kept {
    $object setDoNotTouch 1
}

# CHECKS
# A metal-only edit leaves every cell where it was and adds none.
if {[placement] ne $placement_before} {
    error "errors eco: the edit changed the cells or their placement"
}
foreach net [lsort -unique [lmap edit $edits {lindex $edit 3}]] {
    set count [llength [loads_of [$block findNet $net]]]
    if {$count > $fanout_limit} {
        error "errors eco: $net has $count loads, over the limit of $fanout_limit"
    }
}

# RECORD
set report [open $out/edit.txt w]
puts $report [format "%-44s %-6s %-32s %s" instance pin from to]
foreach edit $edits {
    puts $report [format "%-44s %-6s %-32s %s" {*}$edit]
}
close $report
set report [open $out/spares.txt w]
puts $report [format "%-24s %-15s %-11s %-26s %5s %12s %13s %14s" spare cell cluster net loads \
    load_max_um load_mean_um input_max_um]
foreach inst $used {
    set rows [lmap row $spare_rows {expr {[lindex $row 0] eq $inst ? $row : [continue]}}]
    set distances [lmap row $rows {distance [center $inst] [center [[lindex $row 2] getInst]]}]
    set inputs [lmap net [dict get $spare_inputs $inst] {distance [center $inst] [center [[$net getFirstOutput] getInst]]}]
    set net [[signal_output $inst] getName]
    set cluster [spare_cluster [$inst getName]]
    puts $report [format "%-24s %-15s %-11s %-26s %5d %12.1f %13.1f %14.1f" [$inst getName] [[$inst getMaster] getName] \
        $cluster $net [llength $distances] [tcl::mathfunc::max {*}$distances] \
        [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$inputs]]
}
close $report
puts "errors eco: [llength $used] spare cells, [llength $edits] pin connections"

# NETLIST
write_verilog $out/edited.v
