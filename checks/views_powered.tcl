source flow/lib/kit.tcl
source flow/views/common.tcl
set design $::env(VIEW_BLOCK)
set views $::env(VIEW_DIR)
set failures {}

# NETLIST WITH SUPPLY PINS
# The timer links the netlist but drops supply connections, so they are read from its
# text against the LEF views' supply pins.
read_lefs [view_blocks]
read_verilog $views/$design.pg.v
link_design $design
set handle [open $views/$design.pg.v]
set text [read $handle]
close $handle

set ports {}
if {[regexp "module\\s+$design\\s*\\((\[^)\]*)\\)" $text -> header]} {
    set ports [lmap port [split $header ,] {string trim $port}]
}
set supplies {}
set masters {}
set instances 0
set loose {}
foreach statement [split $text ";"] {
    if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$} $statement -> name instance body]} {
        continue
    }
    if {![dict exists $masters $name]} {
        set master [[ord::get_db] findMaster $name]
        set pins {}
        if {$master ne "NULL"} {
            foreach term [$master getMTerms] {
                if {[$term getSigType] in {POWER GROUND}} {
                    dict set pins [$term getName] [$term getSigType]
                }
            }
        }
        dict set masters $name $pins
    }
    set pins [dict get $masters $name]
    if {![dict size $pins]} {
        continue
    }
    incr instances
    set joined {}
    foreach {whole pin net} [regexp -all -inline {\.(\\\S+|\w+)\s*\(\s*([^)]*?)\s*\)} $body] {
        dict set joined [string trimleft $pin \\] $net
    }
    dict for {pin kind} $pins {
        if {![dict exists $joined $pin]} {
            lappend loose [string trimleft $instance \\]/$pin
        } else {
            dict set supplies $kind [dict get $joined $pin] 1
        }
    }
}
if {[llength $loose]} {
    lappend failures "[llength $loose] supply pins unconnected, such as [lrange $loose 0 4]"
}
foreach kind {POWER GROUND} {
    set nets [expr {[dict exists $supplies $kind] ? [dict keys [dict get $supplies $kind]] : {}}]
    if {[llength $nets] != 1 || [lindex $nets 0] ni $ports} {
        lappend failures "$kind pins on nets {$nets}, not on one supply port of the module"
    }
}
set plain [open $views/$design.v]
if {[regexp {\.\\?(VDD|VSS)!?\s*\(} [read $plain]]} {
    lappend failures "the netlist without supply pins has supply connections"
}
close $plain
puts "views: $design powered netlist, $instances instances with supply pins, nets $supplies"

if {[llength $failures]} {
    foreach failure $failures {
        puts "views: FAIL $design powered netlist: $failure"
    }
    exit 1
}
puts "views: PASS $design powered netlist"
