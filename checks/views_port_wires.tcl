source flow/lib/kit.tcl
source flow/views/common.tcl
set design $::env(VIEW_BLOCK)
set views $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
set corner $::env(VIEW_CORNER)

# LAYOUT AT THE CORNER
# As the timing view was written: the constraints without their driving cell and the
# corner's extracted wires.
read_libs $corner [view_blocks]
read_db $work/final.odb
read_sdc $work/liberty_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $views/${design}_$corner.spef

# WIRE OF EACH INPUT
# The delay from the pin to its latest load for a step at the pin. The timing view hangs
# this wire on the pin as one capacitance and also counts it inside the arc, so a view
# port differs from the flat path by a share of this delay.
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# Arrivals are read as properties, which need a timed design, so a report comes first.
set_input_transition 0 [all_inputs]
report_worst_slack -max
set wires {}
set block [ord::get_db_block]
foreach port [get_ports * -filter "direction == input"] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set net [get_nets -quiet [[$bterm getNet] getName]]
    set worst {}
    foreach edge {rise fall} {
        set start [get_property [sta::find_pin [get_full_name $port]] arrival_max_$edge]
        if {![finite $start]} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set end [get_property $pin arrival_max_$edge]
            if {[finite $end] && ($worst eq "" || $end - $start > $worst)} {
                set worst [expr {$end - $start}]
            }
        }
    }
    if {$worst ne ""} {
        dict set wires [get_full_name $port] $worst
    }
}
if {![dict size $wires]} {
    error "views: no input of $design has a timed wire"
}

set out [open $work/port_wires_$corner.tsv w]
dict for {name delay} $wires {
    puts $out [format "wire\t%s\t%.6f" $name $delay]
}
close $out
set ranked [lsort -stride 2 -index 1 -real -decreasing $wires]
puts [format "views: %s %s pin wires of %d inputs, the longest %s at %.4f ns" $design $corner \
    [dict size $wires] {*}[lrange $ranked 0 1]]
