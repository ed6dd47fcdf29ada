source flow/setup.tcl
source flow/scan_domains.tcl

read_db $build/3_global.odb
read_flow_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ORDER
# Each clock's flops follow a serpentine through 50 um stripes from south to north, and the chains of that
# clock take equal consecutive pieces of it, so neighbours in a chain are neighbours on the die.
set stripe [expr {50 * $dbu}]
set serpentine [dict create]
dict for {clock flops} [scan_flops_by_clock $block $scan_chain_clocks] {
    set keyed {}
    foreach flop $flops {
        lassign $flop edge x y inst
        set band [expr {$y / $stripe}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    dict set serpentine $clock $ordered
}

# STITCHING
set chains [stitch_chains $block $scan_chain_clocks $serpentine]
puts "removed [remove_dead_cells $block] buffers left without a load"

set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-10s %6s  %s" chain clock flops "first / last"]
foreach line $chains {
    puts $report $line
}
close $report
puts [exec cat $reports/scan_chains.txt]

write_db $build/3_stitch.odb
