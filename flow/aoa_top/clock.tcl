# OFFSET GROUPS
# The top's SRAMs come early like the partitions' own, and the loop registers late. The
# partitions' clock pins are balanced by the tree against their own insertion delay.
proc offset_groups {} {
    global loop_registers
    set sram_pins {}
    foreach inst [block_instances] {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            lappend sram_pins [$inst getName]/A_CLK
        }
    }
    set loop_pins [lmap name $loop_registers {string cat $name /CLK}]
    return [list sram core_clk $sram_pins -0.25 loop core_clk $loop_pins 0.2]
}

proc partition_clock_pins {} {
    set pins {}
    foreach inst [block_instances] {
        if {[[$inst getMaster] getName] eq "aoa_part"} {
            lappend pins [$inst getName]/core_clk
        }
    }
    return $pins
}
