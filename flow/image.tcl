source flow/lib/kit.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set build $::env(BUILD_DIR)

read_lefs $blocks
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_def $build/$stage.def

# About 600 pixels along the longer side keep the picture small.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDbUnitsPerMicron]) / 600.0}]
save_image -resolution $resolution doc/images/${block_name}_${stage}.png
