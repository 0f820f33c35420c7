# KIT VIEWS
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
set cell_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

set dont_use_cells $::env(DONT_USE_CELLS)

proc read_lefs {{blocks {}}} {
    global kit_dir tech_lef cell_lef sram_masters
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $kit_dir/sg13g2_sram/lef/$master.lef
    }
    foreach block $blocks {
        read_lef [dict get $block lef]
    }
}

# Liberty of one corner. A database read later brings its own LEF views.
proc read_libs {corner {blocks {}}} {
    global kit_dir sram_masters cell_corner sram_corner
    read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
    foreach master $sram_masters {
        read_liberty $kit_dir/sg13g2_sram/lib/${master}_[dict get $sram_corner $corner].lib
    }
    foreach block $blocks {
        read_liberty [dict get $block $corner]
    }
}

proc set_kit_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}
