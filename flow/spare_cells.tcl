# SPARE CELLS
# Clusters for metal-only fixes after tape-out, on a lattice so that every row site lies within reach (Manhattan) of
# a cluster centre, then extra clusters wherever a sampled row site is still out of reach. Each cluster is one row of fixed cells with every input on the LO output of its own tie cell and every output
# open. They are inserted after tie repair and scan stitching, carry the prefix spare_, and stay out of chains, the
# clock tree and repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [expr {round(150 * $dbu)}]
set spare_cells {
    sdfrtp_1 flop
    mux2_1 mux
    buf_4 buffer
    conb_1 tie
    nand2_1 nand0
    nand2_1 nand1
    nor2_1 nor
    inv_1 inv0
    inv_1 inv1
}

# ROWS AND OBSTACLES
# Row segments as {y x_low x_high}; fixed cells (taps) and SRAM halos as boxes.
set rows {}
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set srams {}
set fixed [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$inst getPlacementStatus] eq "FIRM" || [$inst isFixed]} {
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    foreach row $rows {
        lassign $row row_y row_x0 row_x1
        if {$row_y < [$box yMax] && $row_y + $row_height > [$box yMin]} {
            dict lappend fixed $row_y [list [$box xMin] [$box xMax]]
        }
    }
}

proc in_sram {x y} {
    foreach box $::srams {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $::halo && $x <= $x1 + $::halo && $y >= $y0 - $::halo && $y <= $y1 + $::halo} {
            return $box
        }
    }
    return {}
}
set halo [expr {round(4 * $dbu)}]

# Places for a cluster's cells from a start site along one row, stepping over the taps, or {} where the row ends
# or the cluster would spread over more than max_span.
proc cluster_layout {row_y row_x1 start} {
    set spans [expr {[dict exists $::fixed $row_y] ? [dict get $::fixed $row_y] : {}}]
    set cursor $start
    set places {}
    foreach {master role} $::spare_cells {
        set cell_width [expr {[[[ord::get_db] findMaster sky130_fd_sc_hd__$master] getWidth] + ($role eq "tie" ? 2 * $::site_width : 0)}]
        set moved 1
        while {$moved} {
            set moved 0
            foreach span $spans {
                if {[lindex $span 0] < $cursor + $cell_width && [lindex $span 1] > $cursor} {
                    set cursor [expr {$start + int(ceil(double([lindex $span 1] - $start) / $::site_width)) * $::site_width}]
                    set moved 1
                }
            }
        }
        lappend places $cursor
        incr cursor $cell_width
    }
    if {$cursor > $row_x1 || $cursor - $start > $::max_span} {
        return {}
    }
    return $places
}

# The first row near a point, searching outward from it, where a cluster fits.
proc cluster_site {x y width} {
    set candidates {}
    foreach row $::rows {
        lassign $row row_y row_x0 row_x1
        if {abs($row_y - $y) > round(60 * $::dbu)} {
            continue
        }
        lappend candidates [list [expr {abs($row_y - $y)}] $row]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign [lindex $candidate 1] row_y row_x0 row_x1
        for {set shift 0} {$shift <= round(60 * $::dbu)} {incr shift $::site_width} {
            foreach sign {1 -1} {
                set start [expr {$row_x0 + (($x - $width / 2 + $sign * $shift - $row_x0) / $::site_width) * $::site_width}]
                if {$start < $row_x0} {
                    continue
                }
                set places [cluster_layout $row_y $row_x1 $start]
                if {$places ne {}} {
                    return [list $row_y $places]
                }
            }
        }
    }
    return {}
}

# One site on each side of the tie cell (npc.2 beside some cells).
set width 0
foreach {master role} $spare_cells {
    incr width [[[ord::get_db] findMaster sky130_fd_sc_hd__$master] getWidth]
}
incr width [expr {4 * $site_width}]
set max_span [expr {$width + round(6 * $dbu)}]

proc insert_cluster {index x y} {
    set block [ord::get_db_block]
    set place [cluster_site $x $y $::width]
    if {$place eq {}} {
        error "no free sites for spare cluster $index near [expr {$x / $::dbu}], [expr {$y / $::dbu}] um"
    }
    lassign $place row_y places
    set name [format spare_c%03d $index]
    set low [odb::dbNet_create $block ${name}_low]
    set inputs {}
    foreach {master role} $::spare_cells cursor $places {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] ${name}_$role]
        if {$role eq "tie"} {
            incr cursor $::site_width
            [$inst findITerm LO] connect $low
        }
        $inst setOrient [dict get $::row_orient $row_y]
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus FIRM
        dict lappend ::fixed $row_y [list $cursor [expr {$cursor + [[$inst getMaster] getWidth]}]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
    }
    set first [lindex $places 0]
    set end [expr {[lindex $places end] + [[[ord::get_db] findMaster sky130_fd_sc_hd__[lindex $::spare_cells end-1]] getWidth]}]
    lappend ::clusters [list [expr {($first + $end) / 2}] [expr {$row_y + $::row_height / 2}]]
}

# LATTICE
# A diamond lattice of lattice_pitch tiles the plane with the reach's Manhattan diamonds, less a margin for the
# clusters' places. A lattice point where no cluster may stand moves to the nearest place that may. A cluster keeps
# margin_sram from every SRAM, off the read capture rows under the dout0 pins and the grid squares that hold an SRAM
# edge, and margin_mouth from the ends of a channel, whose gap end and west mouth are the crowded places of the
# global route.
set lattice_pitch [expr {round(135 * $dbu)}]
set margin_sram [expr {round(12 * $dbu)}]
set margin_mouth [expr {round(100 * $dbu)}]
set search_step [expr {round(10 * $dbu)}]

proc candidate_ok {x y} {
    if {$x < [$::core xMin] || $y < [$::core yMin] || $x > [$::core xMax] - $::width || $y > [$::core yMax] - $::row_height} {
        return 0
    }
    foreach box $::srams {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $::margin_sram && $x <= $x1 + $::margin_sram && $y >= $y0 - $::margin_sram && $y <= $y1 + $::margin_sram} {
            return 0
        }
        if {$x >= $x0 && $x <= $x1 && ($x - $x0 < $::margin_mouth || $x1 - $x < $::margin_mouth)} {
            return 0
        }
    }
    return 1
}

proc nearest_candidate {x y} {
    for {set radius 0} {$radius <= 40} {incr radius} {
        for {set di -$radius} {$di <= $radius} {incr di} {
            set span [expr {$radius - abs($di)}]
            foreach dj [lsort -unique [list $span -$span]] {
                set cx [expr {$x + $di * $::search_step}]
                set cy [expr {$y + $dj * $::search_step}]
                if {[candidate_ok $cx $cy]} {
                    return [list $cx $cy]
                }
            }
        }
    }
    return {}
}

set clusters {}
set index 0
set lines [expr {([$core yMax] - [$core yMin]) / $lattice_pitch + 1}]
for {set line 0} {$line <= $lines} {incr line} {
    set y [expr {[$core yMin] + $line * $lattice_pitch}]
    for {set x [expr {[$core xMin] + ($line % 2) * $lattice_pitch}]} {$x <= [$core xMax] + $lattice_pitch} {incr x [expr {2 * $lattice_pitch}]} {
        set point [nearest_candidate [expr {min($x, [$core xMax])}] [expr {min($y, [$core yMax])}]]
        if {$point eq {}} {
            continue
        }
        set near 0
        foreach cluster $clusters {
            if {abs([lindex $cluster 0] - [lindex $point 0]) + abs([lindex $cluster 1] - [lindex $point 1]) < $lattice_pitch / 2} {
                set near 1
                break
            }
        }
        if {!$near} {
            insert_cluster $index {*}$point
            incr index
        }
    }
}
set lattice $index

# COVERAGE
# Every row is sampled at its sites' lower edge, every 10 um and at its last site, and a sample must lie within the
# reach less 5 um, so that each site between two samples is in reach. Sampling every fourth row at its middle left
# two sites of a top row 150.01 um from their cluster.
set step [expr {round(10 * $dbu)}]
set sample_reach [expr {$reach - $step / 2}]
set missed {}
foreach row [lsort -integer -index 0 $rows] {
    lassign $row row_y row_x0 row_x1
    set last [expr {$row_x1 - $site_width}]
    for {set x $row_x0} {$x < $last + $step} {incr x $step} {
        lappend missed [list [expr {min($x, $last)}] $row_y]
    }
}
set samples [llength $missed]
# A cluster for the samples still out of reach goes to the middle of those within reach of the first of them.
while {1} {
    set still {}
    foreach sample $missed {
        lassign $sample x y
        set covered 0
        foreach cluster $clusters {
            if {abs([lindex $cluster 0] - $x) + abs([lindex $cluster 1] - $y) <= $sample_reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend still $sample
        }
    }
    set missed $still
    if {![llength $missed]} {
        break
    }
    lassign [lindex $missed 0] first_x first_y
    set near {}
    foreach sample $missed {
        lassign $sample x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $sample_reach} {
            lappend near $sample
        }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap sample $near {lindex $sample 0}]] / [llength $near]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sample $near {lindex $sample 1}]] / [llength $near]}]
    if {![candidate_ok $x $y]} {
        lassign [lindex $missed 0] x y
    }
    insert_cluster $index $x $y
    incr index
}
puts "spare clusters: $index ($lattice on the lattice, [expr {$index - $lattice}] added for reach), $samples row sites sampled"

# LIST
set handle [open $build/spare_cells.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[string match spare_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts $handle [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
close $handle
