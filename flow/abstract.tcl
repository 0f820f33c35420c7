source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan_stitch.tcl
source flow/lib/skew.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/$block_name/clock.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)

# DATABASE
# The final layout with the corner's extracted wires and the built tree, so that the views
# carry the tree's insertion delay.
read_libs $corner
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $build/abstract.sdc
set_propagated_clock [all_clocks]
set_kit_parasitics $corner
read_spef $build/final_$corner.spef

# VIEWS
# Every layer in use is closed over the whole block, so the top routes no signal
# over it. The supply straps on TopMetal1 stay in the view as pins.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib

# CLOCK ARRIVALS
# The top delays each partition's clock pin so that the registers here arrive at the
# mean of its own registers. Arrivals count from this block's clock pin, with an ideal
# edge there.
set scene [[lindex [sta::scenes] 0] name]
set arrivals [open $build/${design}_clock_$corner.txt w]
set group_pins {}
foreach {group clock pins offset} [offset_groups] {
    lappend group_pins {*}$pins
    lassign [arrival_spread $pins $scene] low high
    puts $arrivals [format "group %s %s %d %.6f %.6f %.6f %.3f" $group $clock [llength $pins] \
        [mean_arrival $pins $scene] $low $high [offset_at $offset $scene]]
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [lmap pin [register_clock_pins $name] {expr {$pin in $group_pins ? [continue] : $pin}}]
    if {[llength $pins]} {
        lassign [arrival_spread $pins $scene] low high
        puts $arrivals [format "registers %s %d %.6f %.6f %.6f" $name [llength $pins] \
            [mean_arrival $pins $scene] $low $high]
    }
}
close $arrivals
