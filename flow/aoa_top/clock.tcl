# OFFSET GROUPS
# The top's SRAMs come early like the partitions' own, and the loop registers late. Each
# partition's clock pin is set ahead of the top's mean by the partition's own mean
# register arrival at that corner, so that the registers of both levels share one mean.
proc offset_groups {} {
    global loop_registers
    set sram_pins {}
    foreach inst [block_instances] {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            lappend sram_pins [$inst getName]/A_CLK
        }
    }
    set loop_pins [lmap name $loop_registers {string cat $name /CLK}]
    set partition_offset [dict create]
    foreach corner {slow fast} {
        dict set partition_offset $corner [expr {-[dict get [partition_arrivals $corner] registers mean]}]
    }
    return [list sram core_clk $sram_pins -0.25 loop core_clk $loop_pins 0.2 \
        partition core_clk [partition_clock_pins] $partition_offset]
}

# Register arrivals inside a partition from its own clock pin, as its view stage wrote
# them: the core registers outside its groups, and each group.
proc partition_arrivals {corner} {
    global part_build
    set file $part_build/aoa_part_clock_$corner.txt
    set handle [open $file]
    set arrivals [dict create]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^registers core_clk (\d+) (\S+) (\S+) (\S+)$} $line -> count mean low high]} {
            dict set arrivals registers [dict create count $count mean $mean low $low high $high]
        } elseif {[regexp {^group (\S+) core_clk (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> group count mean low high offset]} {
            dict set arrivals $group [dict create count $count mean $mean low $low high $high offset $offset]
        }
    }
    close $handle
    if {![dict exists $arrivals registers] || ![dict exists $arrivals port]} {
        error "partition arrivals: $file lacks the core registers or the port group"
    }
    return $arrivals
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
