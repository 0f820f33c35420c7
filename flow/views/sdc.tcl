source flow/lib/kit.tcl
source flow/views/common.tcl
set design $::env(VIEW_BLOCK)
set work $::env(VIEW_WORK)
set views $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set source_sdc constraints/${design}_$mode.sdc

# DESIGN AT THE CORNER
read_libs $corner [view_blocks]
read_db $work/final.odb
read_spef $views/${design}_$corner.spef
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
source $source_sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $work/raw_${mode}_$corner.sdc

# REFERENCE ARRIVALS
# A delay with a reference pin counts from the clock's arrival at that register, late for
# a -max delay and early for a -min one. An input's delay grows by that arrival, and an
# output's shrinks by it. The timer also credits the clock path that the reference shares
# with each register, which the numbers cannot carry, so they are a few ps pessimistic.
set handle [open $work/raw_${mode}_$corner.sdc]
set text [read $handle]
close $handle
set references {}
foreach {whole name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {[dict exists $references $name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "views: reference pin $name not found"
    }
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set arrival [sta::redirect_string_end]
    set found 0
    foreach clock [get_clocks *] {
        set label [get_name $clock]
        if {[regexp "\\($label \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
            dict set references $name [list $label $early $late]
            incr found
        }
    }
    if {$found != 1} {
        error "views: no single rising clock arrival at $name:\n$arrival"
    }
}

# DELAYS AS NUMBERS
set lines {}
set replaced 0
foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
            -> kind delay before name after]} {
        lassign [dict get $references $name] label early late
        if {![regexp -- {-(max|min)\M} $before -> side]} {
            error "views: no -max or -min in: $line"
        }
        set arrival [expr {$side eq "max" ? $late : $early}]
        set number [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
        set line [format "set_%s_delay %.6f %s %s" $kind $number $before $after]
        incr replaced
    } elseif {[string match {#*} $line] || [string match {current_design *} $line]} {
        # The SDC applies to the design it is read into, the block or one that holds it.
        continue
    }
    lappend lines $line
}
if {[regexp -- {-reference_pin|source |/opt/|/var/|/work/} [join $lines \n] bad]} {
    error "views: the hand-off SDC still holds '$bad'"
}

# OUTPUT
set raw $work/handoff_${mode}_$corner.sdc
set out [open $raw w]
puts $out "#"
puts $out "# Mode $mode at the $corner corner, from $source_sdc. Port delays count from the clock's"
puts $out "# edge at its port. Each is the budget counted from the clock's arrival at the register"
puts $out "# nearest the mean arrival in this layout: an input's budget plus that arrival, an"
puts $out "# output's budget less it, late for -max and early for -min. The source file gives the"
puts $out "# reason for each exception."
puts $out "# $replaced delays were so written. Clock, reference register, early and late arrival in ns:"
dict for {name values} $references {
    lassign $values label early late
    puts $out [format "#   %s %s %.6f %.6f" $label $name $early $late]
}
puts $out [join $lines \n]
close $out
write_generated $raw $views/${design}_${mode}_$corner.sdc flow/views/sdc.tcl #
