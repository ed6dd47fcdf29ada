# REGIONS
# Each bar's logic is held in the gap between its band's two SRAMs, where both SRAMs' port-0 pins face it. The units
# whose buses reach all four bars sit in the gap as well: the image intake and line writer at its north end, under
# their pins, and the register file and encoder beside band 1, near the middle of the bars. Left to the placer, the
# bars sat 500 to 1,000 um west of the array and their nets crossed it. The other units are held west of the array:
# without that region, about 700 cells of the estimator, the ring port and their buffers sat in one channel under
# the west SRAMs, whose gap end then carried 484 nets. Placement blockages there cannot serve, since global
# placement counts every blockage as fixed area inside each band region. Members are the named cells, then every
# cell whose loads all belong to one region, found backwards to a fixed point.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc band_key {name} {
    if {[regexp {^u_bar([0-9])\.} $name -> bar]} {
        return $bar
    }
    if {[regexp {^u_(image_intake|line_writer|reset_img)\.} $name]} {
        return 3
    }
    if {[regexp {^u_(regfile|encoder|ring_port|reset_ring)\.} $name]} {
        return 1
    }
    if {[regexp {^u_(mark_intake|reset_cam)\.} $name]} {
        return mark
    }
    if {[regexp {^u_(estimator|clock_control|reset_[a-z]+|gate_[a-z0-9]+)\.} $name]} {
        return west
    }
    return ""
}

set member [dict create]
set srams {}
foreach inst [$block getInsts] {
    set key [band_key [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    } elseif {$key ne ""} {
        dict set member $inst $key
    }
}

proc load_key {net} {
    if {[llength [$net getBTerms]]} {
        return ""
    }
    set key ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {![dict exists $::member [$iterm getInst]]} {
            return ""
        }
        set this [dict get $::member [$iterm getInst]]
        if {$key ne "" && $this ne $key} {
            return ""
        }
        set key $this
    }
    return $key
}

set pending {}
foreach inst [$block getInsts] {
    if {![dict exists $member $inst] && ![[$inst getMaster] isBlock]} {
        lappend pending $inst
    }
}
while {[llength $pending]} {
    set next {}
    foreach inst $pending {
        if {[dict exists $member $inst]} {
            continue
        }
        set key ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set this [load_key [$iterm getNet]]
            if {$this eq "" || ($key ne "" && $this ne $key)} {
                set key ""
                break
            }
            set key $this
        }
        if {$key eq ""} {
            continue
        }
        dict set member $inst $key
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver ne "NULL"} {
                    lappend next [$driver getInst]
                }
            }
        }
    }
    set pending $next
}

# Cells left out above connect several regions. One that touches no west member joins the band it touches most:
# such cells, free in the first trial, filled the channels beside band 3 with about 400 cells of bar 3 and the
# line writer. Cells between the west region and the gap stay free, to sit where the crossing wants them.
set joined 0
foreach inst [$block getInsts] {
    if {[dict exists $member $inst] || [[$inst getMaster] isBlock]} {
        continue
    }
    set touched [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [dict exists $member $neighbour]} {
                dict incr touched [dict get $member $neighbour]
            }
        }
    }
    if {![dict size $touched] || [dict exists $touched west]} {
        continue
    }
    set best ""
    dict for {key count} $touched {
        if {$best eq "" || $count > [dict get $touched $best]} {
            set best $key
        }
    }
    dict set member $inst $best
    incr joined
}
puts "cells joined to the band they touch most: $joined"

# A band's region spans the gap from the top of the band below (or the core's edge) to its SRAMs' top, or to the
# core's top for band 3, so the regions tile the gap and the channels' gap ends lie inside them.
set halo [expr {round(2.0 * $dbu)}]
set core [$block getCoreArea]
set west_srams {}
set east_srams {}
set west_column [tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] xMin}]]
foreach sram $srams {
    if {[[$sram getBBox] xMin] == $west_column} {
        lappend west_srams $sram
    } else {
        lappend east_srams $sram
    }
}
set west_srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $west_srams]
set gap_left [expr {[[[lindex $west_srams 0] getBBox] xMax] + $halo}]
set gap_right [expr {[tcl::mathfunc::min {*}[lmap sram $east_srams {[$sram getBBox] xMin}]] - $halo}]

expr {srand(1)}
for {set band 0} {$band < 4} {incr band} {
    set bottom [expr {$band == 0 ? [$core yMin] : [[[lindex $west_srams [expr {$band - 1}]] getBBox] yMax]}]
    set top [expr {$band == 3 ? [$core yMax] : [[[lindex $west_srams $band] getBBox] yMax]}]
    set region [odb::dbRegion_create $block "band_$band"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $gap_left $bottom $gap_right $top
    set group [odb::dbGroup_create $region "band_$band"]
    set count 0
    set area 0.0
    dict for {inst key} $member {
        if {$key ne $band} {
            continue
        }
        set master [$inst getMaster]
        $group addInst $inst
        set x [expr {$gap_left + int(rand() * ($gap_right - $gap_left - [$master getWidth]))}]
        set y [expr {$bottom + int(rand() * ($top - $bottom - [$master getHeight]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set region_area [expr {($gap_right - $gap_left) * double($top - $bottom) / ($dbu * $dbu)}]
    puts [format "band region %d: %d cells, %.0f um2 in %.0f um2 (%.1f%%)" $band $count $area $region_area \
        [expr {100.0 * $area / $region_area}]]
}

# The west region is 700 um wide against the SRAM array and leaves 250 um free at the core's south and north edges,
# 1.03 mm2 for 214,000 um2 of cells (20.7%). Over the whole 2.0 mm2 west of the array the routability mode
# spread the estimator's lanes across it (-4.3 ns placed, 9,087 overflow); in this box they stay together without
# the timing-driven mode, whose kept buffers belong to no region and twice landed up to 2 mm from their nets.
set west_right [expr {$west_column - $halo}]
set west_left [expr {$west_right - round(700 * $dbu)}]
set west_bottom [expr {[$core yMin] + round(250 * $dbu)}]
set west_top [expr {[$core yMax] - round(250 * $dbu)}]
set region [odb::dbRegion_create $block west]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $west_left $west_bottom $west_right $west_top
set group [odb::dbGroup_create $region west]
set count 0
dict for {inst key} $member {
    if {$key ne "west"} {
        continue
    }
    $group addInst $inst
    incr count
    set master [$inst getMaster]
    set x [expr {$west_left + int(rand() * ($west_right - $west_left - [$master getWidth]))}]
    set y [expr {$west_bottom + int(rand() * ($west_top - $west_bottom))}]
    $inst setLocation $x $y
}
puts "west region: $count cells"

# The mark intake sits west of the west region, level with its pins. Inside the west region its cells spread over
# 1 mm of height, and the path from the FIFO's write pointer to mark_ready took eleven wire buffers (-0.38 ns at
# global route).
set mark_bottom [expr {[$core yMin] + round(0.38 * ([$core yMax] - [$core yMin]))}]
set mark_top [expr {[$core yMin] + round(0.62 * ([$core yMax] - [$core yMin]))}]
set mark_right [expr {$west_left - $halo}]
set region [odb::dbRegion_create $block mark]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] $mark_bottom $mark_right $mark_top
set group [odb::dbGroup_create $region mark]
set count 0
set area 0.0
dict for {inst key} $member {
    if {$key ne "mark"} {
        continue
    }
    $group addInst $inst
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set x [expr {[$core xMin] + int(rand() * ($mark_right - [$core xMin] - [$master getWidth]))}]
    set y [expr {$mark_bottom + int(rand() * ($mark_top - $mark_bottom - [$master getHeight]))}]
    $inst setLocation $x $y
}
set region_area [expr {($mark_right - [$core xMin]) * double($mark_top - $mark_bottom) / ($dbu * $dbu)}]
puts [format "mark region: %d cells, %.0f um2 in %.0f um2 (%.1f%%)" $count $area $region_area [expr {100.0 * $area / $region_area}]]
