# FEED POINTS
# Each met5 supply pin shape gets a point at each end that reaches the core's west or east edge, where the chip's
# straps join the block. The output is the power.sources table of the sign-off configuration. A shape cut short by
# the grid near a macro reaches neither edge and is fed through the grid below.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach name {VPWR VGND} {
    set ends {}
    foreach bterm [[$block findNet $name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "met5"} {
                    continue
                }
                set half [expr {[$box getDY] / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                lappend ends [list $y [expr {[$box xMin] + $half}] [expr {[$box xMax] - $half}] $half]
            }
        }
    }
    puts "sources.$name = \["
    foreach end [lsort -integer -index 0 $ends] {
        lassign $end y west east half
        set points {}
        if {$west - $half <= [$core xMin]} {
            lappend points [format {["met5", %.2f, %.2f],} [expr {double($west) / $dbu}] [expr {double($y) / $dbu}]]
        }
        if {$east + $half >= [$core xMax]} {
            lappend points [format {["met5", %.2f, %.2f],} [expr {double($east) / $dbu}] [expr {double($y) / $dbu}]]
        }
        if {[llength $points]} {
            puts "    [join $points { }]"
        }
    }
    puts "\]"
}
