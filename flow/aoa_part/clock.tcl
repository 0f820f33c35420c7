# OFFSET GROUPS
# The skew schedule's groups as clock pins, each with its intended offset in ns from the
# mean arrival at the other registers. The tree is built for the mean, and the groups
# are moved from it afterwards.
proc offset_groups {} {
    set sram_pins {}
    foreach inst [block_instances] {
        lappend sram_pins [$inst getName]/A_CLK
    }
    set port_pins [lmap name [scan_port_registers {smp_*}] {string cat $name /CLK}]
    return [list sram core_clk $sram_pins -0.25 port core_clk $port_pins 0.2]
}
