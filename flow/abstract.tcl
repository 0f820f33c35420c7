source flow/lib/kit.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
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
