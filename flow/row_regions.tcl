# BAND REGIONS
# Each bar's logic is held beside its own band: the odd row's line buffer and head port in the east strip, the rest
# of the bar, with the even row, west of the array. Left to the placer, the rows sat 500 to 1,000 um west of the
# array and their nets crossed it, while the bar's write buffer sat in the channels under the SRAMs' din0 pins and
# the write bus ran straight across the bands. Members are the bar's named cells, then every cell whose loads all
# belong to one region, found backwards to a fixed point.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# An odd row's slot flags stay west with the bar's beat decision, which reads and writes them every beat.
proc row_key {name} {
    if {[regexp {^u_bar([0-9])\.g_row\\?\[1\\?\]\.u_buffer\.(next_line|complete)} $name -> bar]} {
        return "$bar.0"
    }
    if {[regexp {^u_bar([0-9])\.g_row\\?\[1\\?\]\.u_(buffer|head)\.} $name -> bar]} {
        return "$bar.1"
    }
    if {[regexp {^u_bar([0-9])\.} $name -> bar]} {
        return "$bar.0"
    }
    return ""
}

set member [dict create]
set srams {}
foreach inst [$block getInsts] {
    set key [row_key [$inst getName]]
    if {$key ne ""} {
        dict set member $inst $key
    }
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}

proc load_key {net} {
    if {[llength [$net getBTerms]]} {
        return ""
    }
    set key ""
    set loads 0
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
        incr loads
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
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            incr outputs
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

# Both regions span the band's height, so the channels carry only the SRAM pins' nets. With the rows' logic inside
# the 60 um channels, their own word and shift nets overflowed global routing there (124,000 with no layer
# adjustment).
set halo [expr {round(2.0 * $dbu)}]
set core [$block getCoreArea]

# A band starts at the top of the SRAM below it, or at the core's edge.
proc band_bottom {sram} {
    set box [$sram getBBox]
    set bottom [[$::block getCoreArea] yMin]
    foreach other $::srams {
        set top [[$other getBBox] yMax]
        if {[[$other getBBox] xMin] == [$box xMin] && $top <= [$box yMin]} {
            set bottom [expr {max($bottom, $top)}]
        }
    }
    return $bottom
}

set west_width [expr {round(300.0 * $dbu)}]
expr {srand(1)}
set west_column [tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] xMin}]]
set east_edge [tcl::mathfunc::max {*}[lmap sram $srams {[$sram getBBox] xMax}]]
foreach sram $srams {
    set key [row_key [$sram getName]]
    set box [$sram getBBox]
    set bottom [band_bottom $sram]
    if {[$box xMin] == $west_column} {
        set left [expr {$west_column - $halo - $west_width}]
        set right [expr {$west_column - $halo}]
    } else {
        set left [expr {$east_edge + $halo}]
        set right [$core xMax]
    }
    set region [odb::dbRegion_create $block "row_$key"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left $bottom $right [$box yMax]
    set group [odb::dbGroup_create $region "row_$key"]
    set count 0
    set area 0.0
    dict for {inst this} $member {
        if {$this eq $key && ![[$inst getMaster] isBlock]} {
            $group addInst $inst
            set x [expr {$left + int(rand() * ($right - $left - [[$inst getMaster] getWidth]))}]
            set y [expr {$bottom + int(rand() * ([$box yMax] - $bottom - [[$inst getMaster] getHeight]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr count
            set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
        }
    }
    puts [format "band region %s: %d cells, %.0f um2 in %.0f um2" $key $count $area \
        [expr {($right - $left) * double([$box yMax] - $bottom) / ($dbu * $dbu)}]]
}
