# FREE SITES AND NEARBY NETS
# ECO 2 and later ECOs share these procedures. ECO 1's script keeps its own copy, as released.
proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest_net {nets point} {
    set best ""
    set best_distance ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set here [center [$iterm getInst]]
            set d [distance $here $point]
            if {$best eq "" || $d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
    }
    return $best
}

# The block has no spare cells and every free site holds fill or decap. A new cell takes a run of abutting fill cells
# in one row whose widths add up to its own, nearest to where it is wanted, so that no other cell moves and no gap is
# left for new fill.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_rows [dict create]
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
dict for {y cells} $fill_rows {
    dict set fill_rows $y [lsort -integer -index 0 $cells]
}
set fill_used [dict create]

proc fill_run {width point} {
    set best ""
    set best_distance ""
    dict for {y cells} $::fill_rows {
        if {$best ne "" && abs($y - [lindex $point 1]) > $best_distance} {
            continue
        }
        set count [llength $cells]
        for {set first 0} {$first < $count} {incr first} {
            set x [lindex $cells $first 0]
            set run {}
            set end $x
            for {set index $first} {$index < $count && $end - $x < $width} {incr index} {
                lassign [lindex $cells $index] x_min x_max inst
                if {$x_min != $end || [dict exists $::fill_used $inst]} {
                    break
                }
                lappend run $inst
                set end $x_max
            }
            if {$end - $x != $width} {
                continue
            }
            set d [distance [list [expr {$x + $width / 2}] $y] $point]
            if {$best eq "" || $d < $best_distance} {
                set best [list $x $y $run]
                set best_distance $d
            }
        }
    }
    if {$best eq ""} {
        error "eco: no run of fill cells $width wide"
    }
    return $best
}

proc add_cell {master_name name point} {
    set master [$::db findMaster $master_name]
    lassign [fill_run [$master getWidth] $point] x y run
    set orient [[lindex $run 0] getOrient]
    foreach fill $run {
        dict set ::fill_used $fill 1
        lappend ::fill_removed [$fill getName]
        odb::dbInst_destroy $fill
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    puts "eco: $name ($master_name) at [expr {$x / 1000.0}] [expr {$y / 1000.0}], [expr {[distance [center $inst] $point] / 1000.0}] um from where it is wanted"
    return $inst
}

# ANTENNA REPORT
proc antenna_pins {report} {
    set pins [dict create]
    set net ""
    set pin ""
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^ +Pin: +(\S+)/(\S+) } $line -> inst_name pin]} {
            set pin $inst_name
        } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
            dict set pins "$net $pin" [list $net $pin]
        }
    }
    close $handle
    return [dict values $pins]
}
