source flow/lib/kit.tcl
source flow/aoa_top/setup.tcl
set layout $::env(SPARE_LAYOUT)
set out $::env(ECO_DIR)
file mkdir $out
set fanout_limit 8
set dbu 1000.0

# DATABASE
# The candidate is read and written elsewhere, never back.
read_corner_libs {slow fast} $blocks
read_db $layout/final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_kit_parasitics {slow fast}

# ROUTER
# The global router follows the edit from here on.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer
global_route -start_incremental

# EDIT
source eco/errors_clear/edit.tcl

# TIMING ON ESTIMATED WIRES
estimate_parasitics -placement
set new_nets [get_nets [lmap inst $used {[signal_output $inst] getName}]]
proc report_edited {file} {
    global new_nets
    report_checks -path_delay max -scenes slow -through $new_nets -group_path_count 40 -format end > $file
    report_checks -path_delay min -scenes fast -through $new_nets -group_path_count 40 -format end >> $file
    report_checks -path_delay max -scenes slow -through $new_nets -fields {slew cap fanout} >> $file
    report_checks -path_delay min -scenes fast -through $new_nets -fields {slew cap fanout} >> $file
}
report_edited $out/timing_estimated.txt

# ROUTING
# The touched nets lose their old wires and are routed anew. Nothing else is.
foreach name [lsort -unique [concat [lmap edit $edits {lindex $edit 2}] [lmap edit $edits {lindex $edit 3}]]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer
check_antennas -report_file $out/antennas.txt
if {[placement] ne $placement_before} {
    error "errors eco: routing changed the cells or their placement"
}
foreach name [lsort -unique [concat [lmap edit $edits {lindex $edit 2}] [lmap edit $edits {lindex $edit 3}]]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
        error "errors eco: $name is left without a route"
    }
}
write_db $out/edited.odb
write_def $out/edited.def

# TIMING ON EXTRACTED WIRES
extract_corners $out/edited.def $out/edited $blocks
report_edited $out/timing_extracted.txt
report_errors $out/timing_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
