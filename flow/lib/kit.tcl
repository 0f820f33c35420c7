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

# Liberty of one corner, as sign-off times it: the cells from the flow platform's copy,
# and the SRAMs from the kit, which equals sign-off's corrected copy of the platform's
# 512x64 view (that one gives the outputs a capacitance limit of 6.4e-14 pF). A database
# read later brings its own LEF views.
proc cell_lib {corner} {
    global platform_dir cell_corner
    return $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
}

proc sram_lib {master corner} {
    global kit_dir sram_corner
    return $kit_dir/sg13g2_sram/lib/${master}_[dict get $sram_corner $corner].lib
}

proc read_libs {corner {blocks {}}} {
    global sram_masters
    read_liberty [cell_lib $corner]
    foreach master $sram_masters {
        read_liberty [sram_lib $master $corner]
    }
    foreach block $blocks {
        read_liberty [dict get $block $corner]
    }
}

# WIRE PARASITICS
# Sign-off extracts once with the kit's nominal rules and the technology LEF's cut
# resistances, and scales the capacitance to 1.12 for maximum RC (slow) and 0.88 for
# minimum RC (fast). Estimates and extraction in the flow take the same corners: the
# platform's per-length values, capacitance scaled by corner, and the LEF's vias, which
# the platform's script sets to a tenth.
set rc_scale [dict create slow 1.12 typ 1.0 fast 0.88]
set extraction_rules $platform_dir/IHP_rcx_patterns.rules

proc lef_cut_resistances {} {
    global tech_lef
    set handle [open $tech_lef]
    set text [read $handle]
    close $handle
    set cuts [dict create]
    foreach {block name body} [regexp -all -inline -line {^LAYER (\S+)\n((?:(?!^END).*\n)*)} $text] {
        if {[regexp {TYPE\s+CUT} $body] && [regexp -line {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $body -> ohms]} {
            dict set cuts $name $ohms
        }
    }
    return $cuts
}

# Corners are the session's scenes; a session of one corner names it alone and sets the
# default scene.
proc set_kit_parasitics {{corners slow}} {
    global platform_dir rc_scale
    set ::kit_rc_calls {}
    rename ::set_layer_rc ::kit_set_layer_rc
    rename ::set_wire_rc ::kit_set_wire_rc
    proc ::set_layer_rc {args} { lappend ::kit_rc_calls [list layer $args] }
    proc ::set_wire_rc {args} { lappend ::kit_rc_calls [list wire $args] }
    source $platform_dir/setRC.tcl
    rename ::set_layer_rc {}
    rename ::set_wire_rc {}
    rename ::kit_set_layer_rc ::set_layer_rc
    rename ::kit_set_wire_rc ::set_wire_rc
    set cuts [lef_cut_resistances]
    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach call $::kit_rc_calls {
            lassign $call kind options
            set flags [lmap word $options {expr {$word in {-clock -signal} ? $word : [continue]}}]
            set options [dict create {*}[lmap word $options {expr {$word in {-clock -signal} ? [continue] : $word}}]]
            if {[dict exists $options -via] && [dict exists $cuts [dict get $options -via]]} {
                dict set options -resistance [expr {[dict get $cuts [dict get $options -via]] / 1000.0}]
            } elseif {[dict exists $options -capacitance]} {
                dict set options -capacitance [expr {[dict get $options -capacitance] * [dict get $rc_scale $corner]}]
            }
            set_${kind}_rc {*}$scene {*}$flags {*}$options
        }
    }
}

# Extraction as sign-off makes it, in an open-tool session on the DEF: the rules, the
# LEF's cut resistances and the corners' capacitance scale. Writes PREFIX_CORNER.spef for
# each corner and reads those of the session's corners.
proc extract_corners {def prefix {blocks {}} {corners {slow fast}}} {
    global tech_lef cell_lef sram_masters extraction_rules rc_scale
    set lefs [list $tech_lef $cell_lef {*}[lmap master $sram_masters {sram_lef $master}] \
        {*}[lmap block $blocks {dict get $block lef}]]
    set extractor [expr {[info exists ::env(OPENROAD)] && $::env(OPENROAD) ne "" ? $::env(OPENROAD) : "openroad"}]
    set ::env(EXTRACT_LEFS) $lefs
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_RULES) $extraction_rules
    set ::env(EXTRACT_SPEF) ${prefix}_raw.spef
    if {[catch {exec $extractor -no_splash -exit flow/extract.tcl > ${prefix}_extract.log 2>@1} message]} {
        error "extraction failed ($message), see ${prefix}_extract.log"
    }
    foreach corner {slow typ fast} {
        exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT [dict get $rc_scale $corner] PF/" ${prefix}_raw.spef > ${prefix}_$corner.spef
    }
    file delete ${prefix}_raw.spef
    foreach corner $corners {
        if {[llength $corners] > 1} {
            read_spef -corner $corner ${prefix}_$corner.spef
        } else {
            read_spef ${prefix}_$corner.spef
        }
    }
}

# Liberty of several corners in one session, for the stages from the clock tree on.
# Each corner is a scene of its own, so that hold is repaired at the fast corner.
proc read_corner_libs {corners {blocks {}}} {
    global sram_masters
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [cell_lib $corner]
        foreach master $sram_masters {
            read_liberty -corner $corner [sram_lib $master $corner]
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
