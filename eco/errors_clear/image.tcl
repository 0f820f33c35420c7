source flow/lib/kit.tcl
source flow/aoa_top/setup.tcl
set out $::env(ECO_DIR)

read_lefs $blocks
read_def $out/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
# The rerouted nets and the cells on them, with 20 um around.
set touched [split [string trim [read [open $out/nets.txt]]] "\n"]
set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
foreach name $touched {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
}
set area [lmap value [list [expr {$x1 / $dbu - 20}] [expr {$y1 / $dbu - 20}] [expr {$x2 / $dbu + 20}] [expr {$y2 / $dbu + 20}]] {
    format %.1f $value
}]

# PICTURE
# Other signal nets and the supply are hidden, so that the rerouted nets (highlighted)
# stand over the placed cells, the spares among them.
foreach name $touched {
    select -type Net -name $name -highlight 0
}
foreach line [split [string trim [read [open $out/spares.txt]]] "\n"] {
    if {[regexp {^(spare_\S+)} $line -> name]} {
        select -type Inst -name $name -highlight 1
    }
}
set resolution [expr {max([lindex $area 2] - [lindex $area 0], [lindex $area 3] - [lindex $area 1]) / 1200.0}]
save_image -area $area -resolution $resolution -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    doc/images/aoa_top_eco.png
exit
