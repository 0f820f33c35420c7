source flow/lib/kit.tcl
source flow/views/common.tcl
set design $::env(VIEW_BLOCK)
set views $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
set corner $::env(VIEW_CORNER)
set lef $views/$design.lef
set lib $views/${design}_$corner.lib
set failures {}

# VIEWS
read_lefs [view_blocks]
read_lef $lef
read_libs $corner
read_liberty $lib
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "views: $lef holds no macro $design"
}
set cell [sta::find_liberty_cell $design]
if {$cell eq "NULL" || $cell eq ""} {
    error "views: $lib holds no cell $design"
}

# LEF ABSTRACT
if {[$master getType] ne "BLOCK"} {
    lappend failures "class [$master getType], not BLOCK"
}
set supplies {}
set lef_pins {}
foreach term [$master getMTerms] {
    set kind [$term getSigType]
    if {[llength [$term getMPins]] == 0} {
        lappend failures "pin [$term getName] has no shape"
    }
    if {$kind in {POWER GROUND}} {
        dict lappend supplies $kind [$term getName]
    } else {
        dict set lef_pins [$term getName] [string tolower [$term getIoType]]
    }
}
foreach kind {POWER GROUND} {
    if {![dict exists $supplies $kind]} {
        lappend failures "no $kind pin"
    }
}

# Every routing layer up to the level's highest signal layer is closed by an obstruction.
set closed {}
foreach box [$master getObstructions] {
    dict set closed [[$box getTechLayer] getName] 1
}
set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
    }
}
foreach layer [lrange $routing 0 [lsearch $routing $::env(VIEW_TOP_LAYER)]] {
    if {![dict exists $closed $layer]} {
        lappend failures "no obstruction on $layer"
    }
}
puts "views: $design LEF [format %.2f [expr {[$master getWidth] / 1000.0}]] x [format %.2f [expr {[$master getHeight] / 1000.0}]] um,\
 [dict size $lef_pins] signal pins, supplies $supplies, obstructions on [dict keys $closed]"

# LIBERTY AGAINST LEF
set lib_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    set bits [list $port]
    if {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            lappend bits [$members next]
        }
        $members finish
    }
    foreach bit $bits {
        set direction [sta::liberty_port_direction $bit]
        if {$direction ni {power ground}} {
            dict set lib_pins [$bit name] $direction
        }
    }
}
$ports finish
dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name]} {
        lappend failures "Liberty pin $name is not in the LEF"
    } elseif {[dict get $lef_pins $name] ne $direction} {
        lappend failures "pin $name is [dict get $lef_pins $name] in the LEF and $direction in the Liberty"
    }
}
dict for {name direction} $lef_pins {
    if {![dict exists $lib_pins $name]} {
        lappend failures "LEF pin $name is not in the Liberty"
    }
}

# A DESIGN THAT INSTANTIATES THE CELL
# One port for each of the cell's pins, of the same name, so that the hand-off SDC
# applies to the ports as it does to the block.
set buses {}
dict for {name direction} $lib_pins {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set directions $base $direction
    } else {
        dict set buses $name {}
        dict set directions $name $direction
    }
}
set wrapper $work/wrapper_$corner.v
set handle [open $wrapper w]
puts $handle "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $handle "  [dict get $directions $name] $range$name;"
}
puts $handle "  $design u_block ([join [lmap name [dict keys $buses] {string cat .$name ($name)}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design ${design}_wrapper
set instance [[ord::get_db_block] findInst u_block]
set open_pins [lmap term [$instance getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} || [$term getNet] ne "NULL"} continue
    [$term getMTerm] getName
}]
if {[llength $open_pins]} {
    lappend failures "[llength $open_pins] pins of the linked cell are left open, such as [lrange $open_pins 0 4]"
}

# TIMING REPORT
read_sdc $views/${design}_func_$corner.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
set paths [llength [sta::find_timing_paths -path_delay min_max -group_path_count 10000000]]
if {$paths == 0} {
    lappend failures "the linked cell times no path"
}
port_slacks $work/liberty_ports_$corner.tsv
puts "views: $design $corner Liberty, [dict size $lib_pins] signal pins, $paths checked ends"

if {[llength $failures]} {
    foreach failure $failures {
        puts "views: FAIL $design $corner abstract: $failure"
    }
    exit 1
}
puts "views: PASS $design $corner LEF and Liberty"
