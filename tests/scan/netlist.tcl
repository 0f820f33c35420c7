set out $::env(OUT)
read_db $::env(DB)
set design [[ord::get_db_block] getName]

# TRIAL STITCH
# For a database that the flow placed without chains. The settings are the placement
# stage's own.
if {[info exists ::env(STITCH)] && $::env(STITCH)} {
    source flow/lib/scan_stitch.tcl
    switch $design {
        aoa_part {
            stitch_scan_chains -chains {core_clk {0 1 2 3 4 5 6 7}} -late_inputs {smp_*}
        }
        aoa_top {
            stitch_scan_chains -chains {core_clk {32 33 34 35 36 37 38 39 40 41 42 43 44 45} apb_pclk 46 tbase_clk 47}
        }
    }
    detailed_placement
    check_placement
}

# NETLIST AND LAYOUT
write_db $out/stitched.odb
write_def $out/stitched.def
write_verilog $out/netlist.v
