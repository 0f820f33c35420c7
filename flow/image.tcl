source flow/lib/kit.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set build $::env(BUILD_DIR)

read_lefs $blocks
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_def $build/$stage.def

# About 1,200 pixels along the longer side. The supply straps would hide the signal
# wires, so they are left out of the picture.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDbUnitsPerMicron]) / 1200.0}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    doc/images/${block_name}_${stage}.png
