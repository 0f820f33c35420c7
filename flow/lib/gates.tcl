# CLOCK GATES BESIDE THEIR BANKS

# The placer sees a gate's clock output as one net among many and may leave the gate far
# from its flops, which lengthens the gated tree. Each gate moves to the mean place of the
# cells that its clock output reaches; detailed placement legalizes it afterwards.
proc place_gates_beside_banks {} {
    set block [ord::get_db_block]
    set moved 0
    set distance 0.0
    set units [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach load [[$output getNet] getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set box [[$load getInst] getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        if {$count == 0} {
            continue
        }
        set width [$master getWidth]
        set height [$master getHeight]
        set x [expr {round($sum_x / $count - $width / 2.0)}]
        set y [expr {round($sum_y / $count - $height / 2.0)}]
        set box [$inst getBBox]
        set distance [expr {$distance + abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    if {$moved > 0} {
        puts [format "clock gates: %d moved beside their banks, mean move %.1f um" $moved \
            [expr {$distance / $moved / $units}]]
    }
}

# Distance from each gate to the farthest and the mean cell of its bank, for the reports.
proc report_gate_spread {file} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set out [open $file w]
    puts $out "gate\tloads\tmean_um\tfarthest_um"
    foreach inst [$block getInsts] {
        set output [$inst findITerm GCLK]
        if {[[$inst getMaster] isBlock] || $output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set origin [$inst getLocation]
        set sum 0.0
        set far 0.0
        set count 0
        foreach load [[$output getNet] getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set place [[$load getInst] getLocation]
            set length [expr {(abs([lindex $place 0] - [lindex $origin 0]) + abs([lindex $place 1] - [lindex $origin 1])) / double($units)}]
            set sum [expr {$sum + $length}]
            set far [expr {max($far, $length)}]
            incr count
        }
        if {$count > 0} {
            puts $out [format "%s\t%d\t%.1f\t%.1f" [$inst getName] $count [expr {$sum / $count}] $far]
        }
    }
    close $out
}
