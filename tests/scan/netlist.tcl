set out $::env(OUT)
read_db $::env(DB)
set design [[ord::get_db_block] getName]

# TRIAL STITCH
# For a database that the flow placed without chains. The settings are the placement
# stage's own.
if {[info exists ::env(STITCH)] && $::env(STITCH)} {
    source flow/lib/scan_stitch.tcl
    source flow/$design/setup.tcl
    stitch_scan_chains -chains $scan_chains -late_inputs $scan_late_inputs -late_registers $scan_late_registers
    detailed_placement
    check_placement
}

# NETLIST AND LAYOUT
write_db $out/stitched.odb
write_def $out/stitched.def
write_verilog $out/netlist.v
