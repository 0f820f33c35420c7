source flow/lib/kit.tcl

read_db $::env(POWER_DB)

# Fill and decap cells hold no logic, so the simulation leaves them out.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(POWER_NETLIST)
