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
# The router's database carries the platform's per-via figures of the flow's own RC
# settings, ten times below the technology LEF's. Sign-off takes the LEF's, so they are
# set from it here.
set handle [open $tech_lef]
set layer ""
set cuts 0
while {[gets $handle line] >= 0} {
    set line [regsub {#.*$} $line ""]
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer $name
        set type ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)} $line -> type]} {
    } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts "views: $layer $ohms ohm a cut"
        incr cuts
        set layer ""
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\M" $line]} {
        if {$type eq "CUT"} {
            error "views: cut layer $layer has no resistance in $tech_lef"
        }
        set layer ""
    }
}
close $handle
if {$cuts == 0} {
    error "views: no cut layer found in $tech_lef"
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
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
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    set lines [lmap line $head {
        if {[string match {\*C_UNIT *} $line]} {
            set line "*C_UNIT $scale PF"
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
