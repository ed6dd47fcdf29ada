read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# WEST COLUMN
set column {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend column [list [[$inst getBBox] xMin] $inst]
    }
}
set west [lindex [lsort -integer -index 0 $column] 0 0]
set srams {}
foreach entry $column {
    if {[lindex $entry 0] == $west} {
        lappend srams [lindex $entry 1]
    }
}
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams]
if {[llength $srams] != 4} {
    error "expected 4 SRAMs in the west column, found [llength $srams]"
}
set column_left $west
set column_right [[[lindex $srams 0] getBBox] xMax]
set centres {}
set below [$core yMin]
foreach sram $srams {
    lappend centres [expr {($below + [[$sram getBBox] yMin]) / 2.0}]
    set below [[$sram getBBox] yMax]
}

proc nearest {y} {
    set best 0
    for {set index 1} {$index < [llength $::centres]} {incr index} {
        if {abs([lindex $::centres $index] - $y) < abs([lindex $::centres $best] - $y)} {
            set best $index
        }
    }
    return $best
}

# COUNTS
# A pin within a channel's span of the column (an SRAM's south-edge pin, or a cell in the channel) puts its net in
# that channel, which it leaves at the west mouth for pins west of the column and at the gap end for pins east of
# it. A net with pins on both sides and none in a channel counts at both ends of the channel nearest to the middle
# of its two sides' mean heights.
proc channel_at {y} {
    set below [[$::block getCoreArea] yMin]
    for {set index 0} {$index < 4} {incr index} {
        set box [[lindex $::srams $index] getBBox]
        if {$y >= $below - 2 * $::dbu && $y <= [$box yMin] + 2 * $::dbu} {
            return $index
        }
        set below [$box yMax]
    }
    return -1
}

set west_mouth {0 0 0 0}
set gap_end {0 0 0 0}
set edge [expr {round(1.5 * $dbu)}]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend points [list $x $y]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set west_y {}
    set east_y {}
    set channels {}
    foreach point $points {
        lassign $point x y
        if {$x < $column_left + $edge} {
            lappend west_y $y
        } elseif {$x > $column_right - $edge} {
            lappend east_y $y
        } else {
            set channel [channel_at $y]
            if {$channel >= 0 && $channel ni $channels} {
                lappend channels $channel
            }
        }
    }
    if {![llength $channels] && [llength $west_y] && [llength $east_y]} {
        set mean_west [expr {[tcl::mathop::+ {*}$west_y] / double([llength $west_y])}]
        set mean_east [expr {[tcl::mathop::+ {*}$east_y] / double([llength $east_y])}]
        set channels [list [nearest [expr {($mean_west + $mean_east) / 2}]]]
    }
    foreach channel $channels {
        if {[llength $west_y]} {
            lset west_mouth $channel [expr {[lindex $west_mouth $channel] + 1}]
        }
        if {[llength $east_y]} {
            lset gap_end $channel [expr {[lindex $gap_end $channel] + 1}]
        }
    }
}

puts [format "%-8s %11s %8s" channel "west mouth" "east end"]
for {set channel 0} {$channel < 4} {incr channel} {
    puts [format "%-8d %11d %8d" $channel [lindex $west_mouth $channel] [lindex $gap_end $channel]]
}
