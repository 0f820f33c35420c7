# UNIT REGIONS
# The band is cut into regions along the data flow: the join, the covariance unit under
# its RAMs, the descriptor intake with the time stamp beside it, eigen and search under
# the manifold RAM, and the result queue at the east edge by its RAM and pins. Without
# them the placer moved whole units along the band by up to 2 mm between runs, and their
# own paths came apart.
#
# The descriptor stands in the west half rather than at the edge, and the time stamp next
# to it. Both read chunk_now through wide compare logic, which failed by 1.8 ns with the
# two at opposite ends, and the descriptor ports' budget allows about 2 mm of wire.
#
# The placer keeps every other cell out of a region, and repair buffers join none, so
# fences left to the end pushed buffers and the glue cells between units millimetres
# away. The regions therefore only seed the placement: a first global placement runs
# inside them, and they are removed again. Timing-driven placement must start from these
# places (global_placement -skip_initial_place), or it draws the units anew.
set region_density 0.70
set region_channel 16.0
set block [ord::get_db_block]

# MEMBERS
# By instance name. The covariance unit takes the registers beside its RAMs, the search
# those of the manifold RAM, and the queue those of the result RAM.
set unit_prefixes {
    relay0 {g_link[0].}
    relay1 {g_link[1].}
    relay2 {g_link[2].}
    relay3 {g_link[3].}
    apb {u_apb_regs.}
    descriptor {u_descriptor.}
    covariance {u_covariance. u_cov_ram0. u_cov_ram1.}
    join {u_join.}
    eigen {u_eigen.}
    search {u_search. u_manifold_ram.}
    timestamp {u_timestamp.}
    queue {u_result_queue. u_result_ram.}
}
set west_units {join covariance descriptor timestamp eigen search}
set east_units {queue}
array unset unit_of
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lappend cells $inst
    set name [string map {\\ {}} [$inst getName]]
    dict for {unit prefixes} $unit_prefixes {
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                set unit_of($inst) $unit
                break
            }
        }
        if {[info exists unit_of($inst)]} {
            break
        }
    }
}

# Synthesis optimizes across unit borders and leaves cells without a unit's prefix. Each
# joins the unit that most of its neighbours belong to, so that the seed does not put it
# outside every region. Tie cells and wide nets give no vote.
for {set pass 0} {$pass < 3} {incr pass} {
    set joined 0
    foreach inst $cells {
        if {[info exists unit_of($inst)] || [string match *tie* [[$inst getMaster] getName]]} {
            continue
        }
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[info exists unit_of($neighbour)]} {
                    dict incr votes $unit_of($neighbour)
                }
            }
        }
        if {[dict size $votes] > 0} {
            set unit_of($inst) [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            incr joined
        }
    }
    puts "regions: pass $pass gave $joined glue cells a unit"
}

set members [dict create]
foreach inst $cells {
    if {[info exists unit_of($inst)]} {
        dict lappend members $unit_of($inst) $inst
    }
}

proc box_area {boxes} {
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    return $area
}

# Boxes less one rectangle: each box leaves up to four pieces around it.
proc box_subtract {boxes cut} {
    lassign $cut cx0 cy0 cx1 cy1
    set pieces {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
            lappend pieces $box
            continue
        }
        if {$cx0 > $x0} { lappend pieces [list $x0 $y0 $cx0 $y1] }
        if {$cx1 < $x1} { lappend pieces [list $cx1 $y0 $x1 $y1] }
        set mx0 [expr {max($x0, $cx0)}]
        set mx1 [expr {min($x1, $cx1)}]
        if {$cy0 > $y0} { lappend pieces [list $mx0 $y0 $mx1 $cy0] }
        if {$cy1 < $y1} { lappend pieces [list $mx0 $cy1 $mx1 $y1] }
    }
    return $pieces
}

proc boxes_less {boxes cuts} {
    foreach cut $cuts {
        set boxes [box_subtract $boxes $cut]
    }
    return $boxes
}

proc grow_box {box margin} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc unit_area {unit} {
    set area 0.0
    foreach inst [dict get $::members $unit] {
        set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    return $area
}

set unit_regions {}
proc make_region {unit boxes} {
    set region [odb::dbRegion_create [ord::get_db_block] $unit]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
    set group [odb::dbGroup_create $region $unit]
    foreach inst [dict get $::members $unit] {
        $group addInst $inst
    }
    lappend ::unit_regions $region $group
    puts [format "region %-11s %6d cells, %8.0f um2 in %8.0f um2 (%.2f), %d boxes" $unit \
        [llength [dict get $::members $unit]] [unit_area $unit] [box_area $boxes] \
        [expr {[unit_area $unit] / [box_area $boxes]}] [llength $boxes]]
}

# BAND AND OBSTACLES
# The band runs from the partitions' north edge to the core's. The RAMs and their halos,
# down to the edge of their pin field, are cut out of every region.
set band_low [expr {$band_bottom + 4.0}]
set obstacles {}
foreach ram [concat $cov_rams [list $manifold_ram $result_ram]] {
    set box [$ram getBBox]
    lappend obstacles [list [expr {[microns [$box xMin]] - $macro_halo_x}] [expr {[microns [$box yMin]] - $macro_halo_y}] \
        [expr {[microns [$box xMax]] + $macro_halo_x}] $core_top]
}

# RELAY STATIONS
# Each link's relays stand on its partition's north edge, over the link pins. Partition
# 3's pins lie 4.1 mm from the join at the west end of the band, and the snapshot ready
# and valid each cross that in one cycle, with the relay's data enables behind the ready.
# Placed, that link swung between +0.9 and -0.7 ns from one netlist to the next. Its
# relays stand at the partition's west corner instead, which moves 0.9 mm of the wire to
# the partition side, where the pin paths had 2.3 ns or more to spare.
set part_master [[lindex $partitions 0] getMaster]
lassign [master_pin_span $part_master open_*] open_low open_high
lassign [master_pin_span $part_master snap_*] snap_low snap_high
set link_low [expr {min($open_low, $snap_low)}]
set link_high [expr {max($open_high, $snap_high)}]
set west_relays {3}
foreach part $partitions index {0 1 2 3} {
    set part_x [microns [[$part getBBox] xMin]]
    set x0 [expr {$part_x + $link_low - 20.0}]
    if {$index in $west_relays} {
        set x0 $part_x
    }
    set x1 [expr {min($core_right, $x0 + $link_high - $link_low + 30.0)}]
    set height [expr {[unit_area relay$index] / $region_density / ($x1 - $x0)}]
    set box [list $x0 $band_low $x1 [expr {$band_low + $height}]]
    make_region relay$index [list $box]
    lappend obstacles [grow_box $box $region_channel]
}

# APB REGISTERS
# Between the manifold and result RAMs, under the APB pins.
set apb_x0 [expr {[microns [[$manifold_ram getBBox] xMax]] + $macro_halo_x}]
set apb_x1 [expr {[microns [[$result_ram getBBox] xMin]] - $macro_halo_x}]
set apb_y0 [expr {$core_top - [unit_area apb] / $region_density / ($apb_x1 - $apb_x0)}]
set apb_box [list $apb_x0 $apb_y0 $apb_x1 $core_top]
make_region apb [list $apb_box]
lappend obstacles [grow_box $apb_box $region_channel]

# A stripe over the whole band that begins at one edge and widens until its free area
# holds the unit's cells at region_density.
proc stripe {edge start unit} {
    global band_low core_top obstacles region_density
    set need [expr {[unit_area $unit] / $region_density}]
    set width 4.8
    while 1 {
        if {$edge eq "west"} {
            set box [list $start $band_low [expr {$start + $width}] $core_top]
        } else {
            set box [list [expr {$start - $width}] $band_low $start $core_top]
        }
        set boxes [boxes_less [list $box] $obstacles]
        if {[box_area $boxes] >= $need} {
            return [list $width $boxes]
        }
        set width [expr {$width + 4.8}]
    }
}

# STRIPES
# From the west edge in the order of the data flow, and from the east edge by the result
# RAM and pins.
set west $core_x
foreach unit $west_units {
    lassign [stripe west $west $unit] width boxes
    make_region $unit $boxes
    set west [expr {$west + $width + $region_channel}]
}
set east $core_right
foreach unit $east_units {
    lassign [stripe east $east $unit] width boxes
    make_region $unit $boxes
    set east [expr {$east - $width - $region_channel}]
}
if {$east < $west} {
    error [format "regions: the band is %.0f um short" [expr {$west - $east}]]
}
puts [format "regions: %.0f um of the band left open" [expr {$east - $west}]]

# SEED PLACEMENT
global_placement -skip_io -density $region_density
foreach {region group} $unit_regions {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
