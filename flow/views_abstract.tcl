set_thread_count 1

read_db $::env(BUILD)/6_final.odb
set block [ord::get_db_block]

# MET5
# The abstract leaves met5 open for the chip's routes between the supply pins, which holds only while the
# straps are the block's only met5 shapes.
set met5_shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
            && [[$decoder getLayer] getName] eq "met5"} {
            incr met5_shapes
        }
    }
}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq "met5"} {
            incr met5_shapes
        }
    }
}
if {$met5_shapes} {
    error "$met5_shapes signal or cell shapes on met5"
}

# ABSTRACT
# The bloated abstract covers every occupied layer, met5 as well, and stops 0.35 um short of the south edge. Each
# layer up to met4 is obstructed over the whole die instead, and met5 keeps only the supply pins.
set lef $::env(LEF)
write_abstract_lef -bloat_occupied_layers $lef.new

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_rect [format "0 0 %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
set handle [open $lef.new]
set text [read $handle]
close $handle
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
    error "no OBS section in the abstract"
}
set layers [regexp -all -inline {LAYER (\S+) ;} $obstructions]
set lines {}
foreach {match layer} $layers {
    if {$layer ne "met5"} {
        lappend lines "    LAYER $layer ;" "     RECT  $die_rect ;"
    }
}
set text [string map [list "\n  OBS\n$obstructions\n  END\n" "\n  OBS\n[join $lines \n]\n  END\n"] $text]
puts "obstructed: [lsearch -all -inline -not [lmap {match layer} $layers {set layer}] met5]"

set handle [open $lef.new w]
puts -nonewline $handle $text
close $handle
file rename -force $lef.new $lef
