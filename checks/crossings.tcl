source flow/lib/kit.tcl
set build $::env(BUILD_DIR)
source flow/aoa_top/setup.tcl
set sdc [expr {[info exists ::env(CROSSINGS_SDC)] && $::env(CROSSINGS_SDC) ne "" ? $::env(CROSSINGS_SDC) : $func_sdc}]
set corners {slow fast}

# LAYOUT
# The top as sign-off reads it: the final DEF, the partitions as their timing views.
read_corner_libs $corners $blocks
read_lefs $blocks
read_def $build/final.def
foreach corner $corners {
    read_spef -corner $corner $build/final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "crossings: $build/final.def with $sdc"

# GROUPS
# Launch registers and capture registers (or the capture clock) of each crossing. Every
# path between two clocks must fall into one of them.
set groups {
    tbase-gray      {u_time_base.gray*}        {u_timestamp.g_gray_sync*stage1*}
    tbase-capture   {u_time_base.hold_value*}  {u_time_base.capture_value*}
    tbase-request   {u_time_base.request*}     {u_time_base.u_request_sync.stage1*}
    tbase-return    {u_time_base.acknowledge*} {u_time_base.u_acknowledge_sync.stage1*}
    apb-access      {u_apb_regs.access_*}      core_clk
    apb-request     {u_apb_regs.request*}      {u_apb_regs.u_request_sync.stage1*}
    apb-read-data   {u_apb_regs.core_rdata*}   apb_pclk
    apb-return      {u_apb_regs.acknowledge*}  {u_apb_regs.u_acknowledge_sync.stage1*}
}
set clock_pairs {tbase_clk core_clk core_clk tbase_clk apb_pclk core_clk core_clk apb_pclk}

proc capture_objects {to} {
    if {[llength [get_clocks -quiet $to]]} {
        return [get_clocks $to]
    }
    return [get_cells $to]
}

proc register_name {pin} {
    return [get_full_name [$pin instance]]
}

set violations 0
proc check {ok text} {
    global violations
    if {$ok} {
        puts "ok:        $text"
    } else {
        puts "VIOLATION: $text"
        incr violations
    }
}

# SLACK OF EACH GROUP
foreach {name from to} $groups {
    set starts [get_cells -quiet $from]
    if {![llength $starts] || (![llength [get_clocks -quiet $to]] && ![llength [get_cells -quiet $to]])} {
        check 0 [format "%-14s matches no register (%s -> %s)" $name $from $to]
        continue
    }
    foreach corner $corners {
        set paths [find_timing_paths -from $starts -to [capture_objects $to] -path_delay max -corner $corner \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            check 0 [format "%-14s %-4s no path is timed" $name $corner]
            continue
        }
        set worst [lindex $paths 0]
        set slack [get_property $worst slack]
        set arrival [$worst data_arrival_time]
        set required [$worst data_required_time]
        check [expr {$slack >= 0.0}] [format "%-14s %-4s %4d endpoints, slack %+.3f ns (arrival %.3f, required %.3f)  %s -> %s" \
            $name $corner [llength $paths] $slack [expr {$arrival * 1e9}] [expr {$required * 1e9}] \
            [register_name [get_property $worst startpoint]] [register_name [get_property $worst endpoint]]]
    }
}

# PATHS IN NO GROUP
set strays 0
set first {}
foreach {launch capture} $clock_pairs {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
    foreach path $paths {
        set start [register_name [get_property $path startpoint]]
        set end [register_name [get_property $path endpoint]]
        set grouped 0
        foreach {name from to} $groups {
            set to_clock [llength [get_clocks -quiet $to]]
            if {[string match $from $start] && (($to_clock && $to eq $capture) || (!$to_clock && [string match $to $end]))} {
                set grouped 1
                break
            }
        }
        if {!$grouped} {
            incr strays
            if {[llength $first] < 3} {
                lappend first "$start -> $end"
            }
        }
    }
}
check [expr {$strays == 0}] [format "%d paths between clocks outside the groups%s" $strays \
    [expr {$strays ? ", first [join $first {, }]" : ""}]]

if {$violations} {
    puts "crossings: FAIL, $violations violations"
    exit 1
}
puts "crossings: pass"
