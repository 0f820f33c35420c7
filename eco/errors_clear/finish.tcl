source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/skew.tcl
source flow/aoa_top/setup.tcl
set out $::env(ECO_DIR)

# DATABASE
# The spliced DEF becomes the ECO's database and netlist.
read_corner_libs {slow fast} $blocks
read_lefs $blocks
read_def $out/final.def
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_kit_parasitics {slow fast}
set block [ord::get_db_block]
set handle [open $out/dont_touch.txt]
foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line kind name
    set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        error "errors eco: no $kind $name to keep from repair"
    }
    $object setDoNotTouch 1
}
close $handle
write_db $out/final.odb
write_verilog $out/final.v

# EXTRACTION AND TIMING
extract_corners $out/final.def $out/final $blocks
report_tree $out/final_tree.txt
report_stage $out final

# CHANGED PATHS
# Into the ERRORS registers and through the spares' outputs, as before the change.
set errors_pins [get_pins -quiet {u_apb_regs.late_errors*/D u_apb_regs.link_errors*/D}]
if {[llength $errors_pins] != 32} {
    error "errors eco: [llength $errors_pins] ERRORS register inputs, not 32"
}
set new_nets [get_nets [lmap name [split [string trim [read [open $out/nets.txt]]] "\n"] {
    expr {[string match *_clear* $name] ? $name : [continue]}}]]
set report [open $out/timing_after.txt w]
puts $report [format "design setup slow %+.3f ns, hold fast %+.3f ns, %d slew and %d capacitance misses" \
    [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $report
report_checks -path_delay max -scenes slow -to $errors_pins -group_path_count 40 -format end >> $out/timing_after.txt
report_checks -path_delay min -scenes fast -to $errors_pins -group_path_count 40 -format end >> $out/timing_after.txt
report_checks -path_delay max -scenes slow -through $new_nets -fields {slew cap fanout} > $out/timing_spares.txt
report_checks -path_delay min -scenes fast -through $new_nets -fields {slew cap fanout} >> $out/timing_spares.txt
report_checks -path_delay min -scenes slow -through $new_nets -fields {slew cap fanout} >> $out/timing_spares.txt
