# SCAN FLOP SWAP

# Plain flop and its scan twin. Both have the same D, CLK, RESET_B and outputs.
set scan_twins [dict create \
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]

# Replace every plain flop by its scan twin under the same name. SCE goes to the scan
# enable port. Until the chains are stitched, SCD reads the flop's own Q, so a flop
# holds its value in shift and no input floats.
proc swap_scan_flops {enable_port} {
    global scan_twins
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $scan_twins $plain]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        if {![dict exists $nets Q]} {
            dict set nets Q [odb::dbNet_create $block ${name}_scan_q]
            [$scan findITerm Q] connect [dict get $nets Q]
        }
        [$scan findITerm SCE] connect $enable_net
        [$scan findITerm SCD] connect [dict get $nets Q]
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
    return $swapped
}

# Area that the swap will add, in square microns.
proc scan_area_growth {} {
    global scan_twins
    set db [ord::get_db]
    set growth 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set plain [[$inst getMaster] getName]
        if {[dict exists $scan_twins $plain]} {
            set twin [$db findMaster [dict get $scan_twins $plain]]
            set growth [expr {$growth + [master_area $twin] - [master_area [$inst getMaster]]}]
        }
    }
    return $growth
}
