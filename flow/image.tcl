source flow/lib/kit.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set build $::env(BUILD_DIR)

read_lefs $blocks
read_def $build/placed.def

save_image -resolution $image_resolution doc/images/${block_name}_placed.png
