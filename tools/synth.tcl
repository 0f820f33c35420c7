# Run as: gatesyn tools/synth.tcl, with the settings below in the environment.
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

# LIBRARIES
# The standard cells come first, since the first library sets the units.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
read_lef $env(SC_LEF)
set_dont_use $env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $env(THREADS)

# SOURCES
foreach box $env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$env(SYNTH_FILES)

# DESIGN RULES
# Registers keep their names and stay one cell each, so that the sign-off register
# checks can pair them with the RTL. Registers hold the true value, never its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart as modules for the reports by unit. Logic is still optimised
# across their borders.
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# BUILD
# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells_by_unit.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/synth_paths.txt

write_netlist -flat -paths $out/synth.v
