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
read_corner_libs {slow fast} $blocks
read_db $build/clocked.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_kit_parasitics {slow fast}
set_dont_use $dont_use_cells

# PORT BUFFERS
buffer_bare_inputs sg13g2_buf_2
detailed_placement

# BLOCK PIN DIODES
# The partition's abstract has no antenna values, so the router cannot see a long wire
# into one of its inputs or from one of its outputs. Each such pin, and each gate that a
# partition drives, gets a diode beside it.
set diodes 0
foreach inst [block_instances] {
    if {[[$inst getMaster] getName] ne "aoa_part"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match core_clk [[$iterm getMTerm] getName]]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set targets [list $iterm]
        } else {
            set targets [lmap sink [$net getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]
        }
        foreach target $targets {
            lassign [$target getAvgXY] found x y
            if {!$found} {
                lassign [scan_center [$target getInst]] x y
            }
            set diode [scan_new_buffer [[ord::get_db] findMaster sg13g2_antennanp] block_diode_$diodes $x $y]
            [$diode findITerm A] connect $net
            incr diodes
        }
    }
}
if {$diodes} {
    puts "route: $diodes diodes at partition pins"
    global_connect
    detailed_placement
}

# GLOBAL ROUTING
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer
global_route -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# Routed wires are longer than placement's estimate: an SRAM output, with its 0.06 pF
# limit, and the hold margin into the SRAMs need repair again.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route
estimate_parasitics -global_routing
report_stage $build global_route
write_db $build/global_route.odb

# Detailed routing starts only from a route that nearly meets timing, since setup
# reads worse at global route than once extracted.
set global_wns [sta::worst_slack -max -scene slow]
if {$global_wns < -$route_slack_limit} {
    error [format "route: %.3f ns at global route, below -%.2f ns" $global_wns $route_slack_limit]
}

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin

# FILL
# Plain fill only: decap cells break M1.b. Placed before detailed routing, they stay clean.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTING
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer
write_db $build/routed.odb
write_def $build/routed.def
write_verilog $build/routed.v

# EXTRACTION
extract_corners $build/routed.def $build/routed $blocks
report_tree $build/routed_tree.txt
report_stage $build routed
