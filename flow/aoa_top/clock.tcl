# IDEAL CLOCKS
# Placement times with ideal clocks; the tree comes in the next stage. These are the
# sinks that the trunk and the offset groups of the skew schedule start from, found by
# query, so that the tree can be built round them.

# PARTITION CLOCK PINS
set partition_clock_pins {}
foreach inst [block_instances] {
    if {[[$inst getMaster] getName] eq "aoa_part"} {
        lappend partition_clock_pins [$inst findITerm core_clk]
    }
}

# SRAM CLOCK PINS
set sram_clock_pins {}
foreach inst [block_instances] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend sram_clock_pins [$inst findITerm A_CLK]
    }
}
puts "clock sinks: [llength $partition_clock_pins] partition pins, [llength $sram_clock_pins] SRAM pins"
