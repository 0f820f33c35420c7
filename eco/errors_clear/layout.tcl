source flow/lib/kit.tcl
source flow/aoa_top/setup.tcl
set layout $::env(ECO_BASE)
set out $::env(ECO_DIR)
file mkdir $out
set fanout_limit 8
set dbu 1000.0

# DATABASE
# Release 1.1's final top, read and never written back.
read_corner_libs {slow fast} $blocks
read_db $layout/final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_kit_parasitics {slow fast}

# EDIT
source eco/errors_clear/edit.tcl

# TOUCHED NETS
# Every net that lost or gained a pin loses its wires. The routing stage routes these
# and holds every other net as it is.
set touched {}
foreach edit $edits {
    foreach name [lrange $edit 2 3] {
        if {$name ne "-"} {
            lappend touched $name
        }
    }
}
set touched [lsort -unique $touched]
set report [open $out/nets.txt w]
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "errors eco: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $report $name
}
close $report
puts "errors eco: [llength $touched] nets to route"
write_def $out/edited.def

# KEPT FROM REPAIR
# A DEF does not carry the flag, so the database written from the spliced DEF takes it
# from this list.
set report [open $out/dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $report "instance [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $report "net [$net getName]"
    }
}
close $report
