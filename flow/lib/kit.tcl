# KIT VIEWS
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The flow platform's copies of the kit's LEF views are the ones that sign-off reads.
# Its technology LEF names the TopVia rules as the DEF reader expects them.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
set cell_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

set dont_use_cells $::env(DONT_USE_CELLS)

proc sram_lef {master} {
    global kit_dir platform_dir
    if {[file exists $platform_dir/lef/$master.lef]} {
        return $platform_dir/lef/$master.lef
    }
    return $kit_dir/sg13g2_sram/lef/$master.lef
}

proc read_lefs {{blocks {}}} {
    global tech_lef cell_lef sram_masters
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef [sram_lef $master]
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

# Liberty of several corners in one session, for the stages from the clock tree on.
# Each corner is a scene of its own, so that hold is repaired at the fast corner.
proc read_corner_libs {corners {blocks {}}} {
    global kit_dir sram_masters cell_corner sram_corner
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
        foreach master $sram_masters {
            read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${master}_[dict get $sram_corner $corner].lib
        }
        foreach block $blocks {
            read_liberty -corner $corner [dict get $block $corner]
        }
    }
}

# Options of the tool in use, from the hook file that the make include names.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
} else {
    proc tool_options {command} {
        return {}
    }
}
