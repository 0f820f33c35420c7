# IDEAL CLOCKS
# Placement times with ideal clocks; the tree comes in the next stage. These are the
# offset groups of the skew schedule, found by query, so that the tree can be built
# round them.

# SRAM CLOCK PINS
set sram_clock_pins {}
foreach inst [block_instances] {
    lappend sram_clock_pins [$inst findITerm A_CLK]
}

# SAMPLE CAPTURE REGISTERS
set port_registers {}
foreach port [get_ports {smp_valid smp_chan[*] smp_i[*] smp_q[*]}] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
        if {[get_property $pin direction] eq "input" && [string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend port_registers [get_full_name [get_cells -of_objects $pin]]
        }
    }
}
puts "clock groups: sram [llength $sram_clock_pins] pins, port [llength [lsort -unique $port_registers]] registers"
