source flow/lib/kit.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)

# DATABASE
read_libs $corner
read_db $build/placed.odb
read_sdc $build/abstract.sdc
set_kit_parasitics
estimate_parasitics -placement

# VIEWS
# Every layer in use is closed over the whole block, so the top routes no signal
# over it. The supply straps on TopMetal1 stay in the view as pins.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
