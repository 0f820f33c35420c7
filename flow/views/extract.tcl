source flow/lib/kit.tcl
source flow/views/common.tcl
set design $::env(VIEW_BLOCK)
set work $::env(VIEW_WORK)
set views $::env(VIEW_DIR)

# LAYOUT
# Sign-off extracts from the DEF read with the flow platform's LEF views, so the views
# do the same. A partition comes in by its own view's LEF.
read_lefs [view_blocks]
read_def $work/final.def
if {[[ord::get_db_block] getName] ne $design} {
    error "views: the DEF holds [[ord::get_db_block] getName], not $design"
}

# CUT RESISTANCE
# The router's database carries the per-via figures of the platform's estimate script,
# a tenth of the technology LEF's. Sign-off takes the LEF's, so they are set from it.
set cuts [lef_cut_resistances]
if {![dict size $cuts]} {
    error "views: no cut resistance found in $tech_lef"
}
dict for {name ohms} $cuts {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
puts "views: cut resistances [join [lmap {name ohms} $cuts {string cat $name " " $ohms}] {, }] ohm"

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $work/raw.spef

# CORNER PARASITICS
# The rules are nominal. Sign-off takes the kit's spread of 12% for the maximum and the
# minimum, on every capacitance, and keeps the resistance, so the capacitance unit of
# each copy is scaled.
set handle [open $work/raw.spef]
set head {}
while {[gets $handle line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    lappend head $line
}
set map_start [tell $handle]
set flat_slash 0
while {[gets $handle line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*\d+ \S*[^\\\s]/} $line]} {
        set flat_slash 1
    }
}
close $handle
if {[lsearch -glob $head {\*C_UNIT 1 PF}] < 0} {
    error "views: the extracted SPEF does not give capacitance in 1 PF"
}
dict for {corner scale} $rc_scale {
    set lines [lmap line $head {
        if {[string match {\*C_UNIT *} $line]} {
            set line "*C_UNIT [format %g $scale] PF"
        }
        # The layout is flat, so a slash would be read as a step into a module.
        if {$flat_slash && $line eq "*DIVIDER /"} {
            set line "*DIVIDER |"
        }
        set line
    }]
    set raw $work/raw_$corner.spef
    set out [open $raw w]
    puts $out [join $lines \n]
    puts $out "*NAME_MAP"
    set in [open $work/raw.spef]
    fconfigure $in -translation binary
    fconfigure $out -translation binary
    seek $in $map_start
    fcopy $in $out
    close $in
    close $out
    write_generated $raw $views/${design}_$corner.spef flow/views/extract.tcl //
}
file delete $work/raw.spef

# NETLISTS
# Cells without a signal pin (fill) are left out, as in sign-off's netlists.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap term [$master getMTerms] {
            expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
        }]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $work/raw.v
write_generated $work/raw.v $views/$design.v flow/views/extract.tcl //
write_verilog -include_pwr_gnd -remove_cells $physical $work/raw.pg.v
write_generated $work/raw.pg.v $views/$design.pg.v flow/views/extract.tcl //

# DATABASE FOR THE CONSTRAINT SESSIONS
write_db $work/final.odb
