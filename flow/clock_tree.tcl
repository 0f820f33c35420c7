source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/scan_stitch.tcl
source flow/lib/skew.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/$block_name/clock.tcl
set build $::env(BUILD_DIR)

# DATABASE
# Both corners from here on, so that hold is repaired where it binds.
read_corner_libs {slow fast} $blocks
read_db $build/placed.odb
read_sdc $func_sdc
set_kit_parasitics
set_dont_use $dont_use_cells

# TREE
# Leaves drive at most eight flops, often behind a gate, so the smaller leaf buffer serves:
# it took the partition's tree from 7.01 to 6.11 mW at the same skew. No buffer distance is
# given: the router's tree builder takes at least 151 um, and that
# doubled the partition's insertion delay (3.6 ns against 1.6).
clock_tree_synthesis -buf_list $tree_buffers -sink_clustering_size $tree_cluster_size \
    -sink_clustering_buffer $tree_leaf_buffer \
    {*}[tool_options clock_tree_synthesis]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree $build/tree_built.txt

# SKEW SCHEDULE
# Built after the tree, which knows nothing of these offsets, for the least error over
# the slow and the fast corner.
foreach {group clock pins offset} [offset_groups] {
    if {[llength $pins]} {
        apply_offset $group $clock $pins $offset $offset_cells [dict get $offset_allowance $group]
    }
}
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AGAIN
# Port delays now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_tree $build/tree.txt
report_stage $build clock
write_db $build/clocked.odb
write_def $build/clocked.def
