source flow/lib/kit.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set mode [setting MODE func]
set corner [setting CORNER slow]
set part_build [setting PART_BUILD build/aoa_part]
set top_build [setting TOP_BUILD build/aoa_top]
set sdc [setting FLAT_SDC constraints/aoa_top_$mode.sdc]
set out [setting FLAT_OUT $top_build]     ;# takes the flat copy of the constraints

# NETLISTS
# Without the partition's timing view, each partition instance links to the partition's
# final netlist. The hierarchy is kept so that each instance takes its own parasitics.
read_libs $corner
read_verilog $part_build/final.v
read_verilog $top_build/final.v
link_design -hier aoa_top
set partitions [lmap cell [get_cells -filter "ref_name == aoa_part"] {get_full_name $cell}]
if {![llength $partitions]} {
    error "flat timing: the top instantiates no partition"
}
foreach partition $partitions {
    if {![llength [get_cells -quiet $partition/*]]} {
        error "flat timing: $partition is linked as a leaf cell, not as the partition's netlist"
    }
}

# PARASITICS
# Each level's extraction at this corner: maximum RC at the slow corner, minimum at the fast.
read_spef $top_build/final_$corner.spef
foreach partition $partitions {
    read_spef -path $partition $part_build/final_$corner.spef
}

# A driver that the files leave out may only be one without loads, such as an unused RAM
# output or a clock leaf that the tree left empty.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare_drivers {}
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [sta::find_pin $name]]
    if {$net ne "" && [llength [get_pins -of_objects $net]] > 1} {
        lappend bare_drivers $name
    }
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival at the top's own registers, as in the
# top's sign-off, where each partition is a timing view. Linked flat, the partitions'
# registers would count too and move the reference by up to 0.27 ns, so the SDC's
# reference is taken from the top's registers alone (names without a '/').
proc top_reference {clock} {
    set_propagated_clock [get_clocks $clock]
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string first / [get_full_name [$pin instance]]] >= 0} {
            continue
        }
        with_output_to_variable text {report_arrival -digits 6 $pin}
        if {[regexp {\((\S+) \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> edge early late]} {
            lappend arrivals [list $name $pin [expr {($early + $late) / 2.0}]]
        }
    }
    if {![llength $arrivals]} {
        error "flat timing: no register of the top on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 2}]] / [llength $arrivals]}]
    set ranked [lsort -real -index 0 [lsort -index 1 [lmap item $arrivals {
        list [expr {abs([lindex $item 2] - $mean)}] [lindex $item 0] [lindex $item 1]
    }]]]
    puts [format "flat timing: %s reference %s, mean arrival %.3f ns over %d registers of the top" \
        $clock [lindex $ranked 0 1] $mean [llength $arrivals]]
    return [list -clock $clock -reference_pin [lindex $ranked 0 2]]
}
set handle [open $sdc]
set text [read $handle]
close $handle
if {![regsub {(source \S+/sdc\.tcl\n)} $text "\\1proc at_mean_arrival {clock} {top_reference \$clock}\n" text]} {
    error "flat timing: $sdc sources no port budget helper"
}
file mkdir $out
set flat_sdc $out/flat_$mode.sdc
set handle [open $flat_sdc w]
puts -nonewline $handle $text
close $handle
set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

# PENDING ITEMS
set pending_keys {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)} $line -> key] && ![string match "#*" $key]} {
            lappend pending_keys $key
        }
    }
    close $handle
}
set violations 0
set open_items 0
proc check {item ok text} {
    global violations open_items pending_keys
    set key "aoa_top-flat-$item"
    set listed [expr {$key in $pending_keys}]
    if {$ok && $listed} {
        puts "NOTE:      $text (listed in signoff/pending as $key, but met in this run)"
    } elseif {$ok} {
        puts "ok:        $text"
    } elseif {$listed} {
        puts "OPEN:      $text (signoff/pending: $key)"
        incr open_items
    } else {
        puts "VIOLATION: $text"
        incr violations
    }
}

# ANNOTATION
if {[llength $bare_drivers]} {
    puts "VIOLATION: [llength $bare_drivers] loaded drivers have no parasitics, first [lrange $bare_drivers 0 4]"
    incr violations
}

# SLACK
set endpoints [sta::endpoint_count]
foreach {item side} {setup max hold min} {
    set paths [lrange [find_timing_paths -path_delay $side -group_path_count 3 -sort_by_slack] 0 2]
    if {!$endpoints || ![llength $paths]} {
        error "flat timing: no $item path is timed in $mode at $corner"
    }
    set worst [sta::worst_slack -$side]
    check "$mode-$corner-$item" [expr {$worst >= 0.0}] [format "%-5s %-4s %-5s WNS %+.3f ns  TNS %.3f ns  %d of %d endpoints failing" \
        $mode $corner $item $worst [sta::total_negative_slack -$side] [sta::endpoint_violation_count $side] $endpoints]
    foreach path $paths {
        puts [format "           %+.3f ns  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

if {$violations} {
    puts "flat timing: FAIL, $mode $corner, $violations violations"
    exit 1
}
if {$open_items} {
    puts "flat timing: pass, $mode $corner, $open_items open items listed in signoff/pending"
} else {
    puts "flat timing: pass, $mode $corner"
}
