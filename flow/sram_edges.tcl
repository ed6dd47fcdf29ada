# SRAM TOP EDGES
# A routing cell that an SRAM's top edge crosses more than edge_limit into has no vertical capacity left for the
# global router, so a cell in the channel rows above the edge inside that routing cell could only be reached over an
# overflowing edge: 30 of the first revision B global route's 32 overflowing edges lay there, over the west SRAMs of
# bands 0 and 1 (edges 1.34 and 1.04 um into their cells; bands 2 and 3, at 0.74 and 0.44 um, had none). Those rows
# are kept free of cells, but for a window at each tie cell that drives a pin on the edge, and the tap cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routing_cell [expr {round(6.9 * $dbu)}]
set edge_limit [expr {round(0.8 * $dbu)}]
set window [expr {round(3 * $dbu)}]
set edge_blockages 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set top [$box yMax]
    set into [expr {$top % $routing_cell}]
    if {$into <= $edge_limit} {
        continue
    }
    set strip_top [expr {$top - $into + $routing_cell}]
    set openings {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set tie [[$net getFirstOutput] getInst]
        if {[string match *conb* [[$tie getMaster] getName]]} {
            set tie_box [$tie getBBox]
            if {[$tie_box yMin] < $strip_top && [$tie_box yMax] > $top} {
                lappend openings [list [expr {[$tie_box xMin] - $window}] [expr {[$tie_box xMax] + $window}]]
            }
        }
    }
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other isFixed] && ![[$other getMaster] isBlock] && [$other_box yMin] < $strip_top && [$other_box yMax] > $top} {
            lappend openings [list [$other_box xMin] [$other_box xMax]]
        }
    }
    set left [$box xMin]
    foreach opening [lsort -integer -index 0 $openings] {
        lassign $opening from to
        if {$from > $left} {
            odb::dbBlockage_create $block $left $top $from $strip_top
            incr edge_blockages
        }
        set left [expr {max($left, $to)}]
    }
    if {$left < [$box xMax]} {
        odb::dbBlockage_create $block $left $top [$box xMax] $strip_top
        incr edge_blockages
    }
}
puts "placement blockages over SRAM top edges: $edge_blockages"
