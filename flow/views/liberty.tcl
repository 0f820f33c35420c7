source flow/lib/kit.tcl
source flow/views/common.tcl
set design $::env(VIEW_BLOCK)
set work $::env(VIEW_WORK)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# CONSTRAINTS
# The functional hand-off SDC of this corner, without its driving cell, which the model
# would count into every arc.
set handle [open $views/${design}_func_$corner.sdc]
set text [read $handle]
close $handle
set kept [lsearch -all -inline -not -glob [split $text \n] set_driving_cell*]
set sdc $work/liberty_$corner.sdc
set handle [open $sdc w]
puts $handle [join $kept \n]
close $handle

# DESIGN AT THE CORNER
# One corner alone is loaded, or the fast view would take the slow corner's delays.
read_libs $corner [view_blocks]
read_db $::env(VIEW_ODB)
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $views/${design}_$corner.spef

# TIMING MODEL
# The model must time as sign-off does, so the timer's own terms are set alike where the
# tool in use has any.
if {[llength [info procs tool_setup]]} {
    tool_setup timing_model
}
write_timing_model -library_name ${design}_$corner -cell_name $design $work/raw_$corner.lib
write_generated $work/raw_$corner.lib $views/${design}_$corner.lib flow/views/liberty.tcl /* " */"
