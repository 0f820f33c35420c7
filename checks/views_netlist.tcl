source flow/lib/kit.tcl
source flow/views/common.tcl
set design $::env(VIEW_BLOCK)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set failures {}

# NETLIST AND PARASITICS
read_libs $corner [view_blocks]
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef

# The corner's capacitance scale, as sign-off sets it.
set handle [open $views/${design}_$corner.spef]
set head [read $handle 4000]
close $handle
set scale [dict get $rc_scale $corner]
if {![regexp -line {^\*C_UNIT ([\d.]+) PF$} $head -> unit] || $unit != $scale} {
    lappend failures "the SPEF does not give capacitance in $scale PF"
}

# A driver that the SPEF leaves out may only be one without loads, such as an unused RAM
# output or a clock leaf that the tree left empty.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
    lappend failures "report_parasitic_annotation could not be read"
}
set unloaded 0
set bare {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
    }
    if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [sta::find_pin $name]]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend bare $name
    } else {
        incr unloaded
    }
}
if {[regexp {Found (\d+) partially unannotated} $annotation -> partial] && $partial > 0} {
    lappend failures "$partial partially annotated drivers"
}
if {[llength $bare]} {
    lappend failures "[llength $bare] loaded drivers without parasitics, such as [lrange $bare 0 4]"
}
set nets [llength [get_nets *]]
puts "views: $design $corner: $nets nets, [llength $bare] loaded drivers unannotated, $unloaded without loads"

# CONSTRAINTS
# A hand-off SDC is read as integration reads it. The source SDC needs the sign-off
# helper and a built tree.
if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne ""} {
    set sdc $::env(VIEW_SDC)
    if {[string match constraints/* $sdc]} {
        set ::clock_tree_built 1
        source $sdc
    } else {
        set handle [open $sdc]
        set text [read $handle]
        close $handle
        if {[regexp -line -- {^\s*source\s|-reference_pin|/opt/|/var/|/work/|/home/} $text bad]} {
            lappend failures "$sdc holds '$bad'"
        }
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    read_spef $views/${design}_$corner.spef
    port_slacks $::env(VIEW_SLACKS)
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "views: FAIL $design $corner: $failure"
    }
    exit 1
}
puts "views: PASS $design $corner netlist and parasitics"
