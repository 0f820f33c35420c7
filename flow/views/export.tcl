source flow/lib/kit.tcl
source flow/views/common.tcl
set design $::env(VIEW_BLOCK)
set work $::env(VIEW_WORK)
set views $::env(VIEW_DIR)

read_db $::env(VIEW_ODB)
if {[[ord::get_db_block] getName] ne $design} {
    error "views: the database holds [[ord::get_db_block] getName], not $design"
}

# DEF FOR EXTRACTION
write_def $work/final.def

# LEF ABSTRACT
# As the partition's own abstract: every layer in use is closed over the whole block,
# and the supply straps stay in the view as pins.
write_abstract_lef -bloat_occupied_layers $work/raw.lef
write_generated $work/raw.lef $views/$design.lef flow/views/export.tcl #
