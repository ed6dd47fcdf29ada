source flow/corners.tcl

set start $::env(ECO1_START)
read_db $start
set block [ord::get_db_block]
set db [ord::get_db]
source flow/layer_rc.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# CELLS OF THE CHANGE
# BAR_STATUS [5:4] take the queued flops of the bar's two head ports. Each bar's read data flop for bit 4 + row gets
# an a31o: its old D keeps the other addresses, and the new term adds the queued flop at the BAR_STATUS address.
# The address 0x20 is decoded from the shared register address by a nor4b (bits 7, 6, 5 and 4) and a nor4 (bits 3
# to 0) in each bar. Both are of drive 4: at drive 1 their four-high pull-up gave 0.89 to 1.43 ns of slew at ss.
# The queued flops stand 380 to 520 um from the read data flops, so a buf_4 beside each drives that way; from the
# flop's own sdfrtp_1 it came to 1.57 ns at ss.
set by_name [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_bar* $name]} {
        dict set by_name $name $inst
    }
}

proc register {prefix} {
    set found {}
    dict for {name inst} $::by_name {
        if {[string equal -length [string length $prefix] $prefix $name] && [$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco1: [llength $found] registers named $prefix*"
    }
    return [lindex $found 0]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ADDRESS NETS
# The register address fans out from the register file through buffers. Each decoder takes every bit from the net
# of that bit's buffer tree that has a pin nearest to it.
proc address_tree {bit} {
    set net [$::block findNet "reg_addr\\\[$bit\\\]"]
    if {$net eq "NULL"} {
        error "eco1: no net reg_addr\[$bit\]"
    }
    set nets {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $nets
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

set address_trees {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address_trees [address_tree $bit]
}

# FREE SITES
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
        error "eco1: no run of fill cells $width wide"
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
    puts "eco1: $name ($master_name) at [expr {$x / 1000.0}] [expr {$y / 1000.0}], [expr {[distance [center $inst] $point] / 1000.0}] um from where it is wanted"
    return $inst
}

proc join_pin {inst pin net} {
    [$inst findITerm $pin] connect $net
    dict set ::touched $net 1
}

# EDIT
set added {}
set fill_removed {}
set touched [dict create]
global_route -start_incremental

foreach bar {0 1 2 3} {
    set rdata {}
    set queued {}
    foreach row {0 1} {
        lappend rdata [register "u_bar$bar.reg_rdata\\\[[expr {4 + $row}]\\\]\$"]
        lappend queued [register "u_bar$bar.g_row\\\[$row\\\].u_head.queued\$"]
    }
    lassign [center [lindex $rdata 0]] x0 y0
    lassign [center [lindex $rdata 1]] x1 y1
    set middle [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]

    set upper [add_cell sky130_fd_sc_hd__nor4b_4 eco1_bar${bar}_status_upper $middle]
    set lower [add_cell sky130_fd_sc_hd__nor4_4 eco1_bar${bar}_status_lower $middle]
    set upper_net [odb::dbNet_create $block eco1_bar${bar}_status_upper_y]
    set lower_net [odb::dbNet_create $block eco1_bar${bar}_status_lower_y]
    join_pin $upper Y $upper_net
    join_pin $lower Y $lower_net
    foreach {pin bit} {A 7 B 6 C 4 D_N 5} {
        join_pin $upper $pin [nearest_net [lindex $address_trees $bit] [center $upper]]
    }
    foreach {pin bit} {A 3 B 2 C 1 D 0} {
        join_pin $lower $pin [nearest_net [lindex $address_trees $bit] [center $lower]]
    }

    foreach row {0 1} {
        set flop [lindex $rdata $row]
        set bit [expr {4 + $row}]
        set data [$flop findITerm D]
        set old [$data getNet]
        set term [add_cell sky130_fd_sc_hd__a31o_1 eco1_bar${bar}_rdata$bit [center $flop]]
        set term_net [odb::dbNet_create $block eco1_bar${bar}_rdata${bit}_d]
        $data disconnect
        dict set touched $old 1
        join_pin $term B1 $old
        join_pin $term A1 $upper_net
        join_pin $term A2 $lower_net
        set source [lindex $queued $row]
        set repeater [add_cell sky130_fd_sc_hd__buf_4 eco1_bar${bar}_queued$row [center $source]]
        set repeater_net [odb::dbNet_create $block eco1_bar${bar}_queued${row}_x]
        join_pin $repeater A [[$source findITerm Q] getNet]
        join_pin $repeater X $repeater_net
        join_pin $term A3 $repeater_net
        join_pin $term X $term_net
        $data connect $term_net
        puts "eco1: [$flop getName] D from [$term getName], was [$old getName]"
    }
}
global_connect

# LEGALITY
# Every other cell is locked while the new ones are checked, so that none of them can move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ROUTING
# Only the nets whose pins changed lose their wires; the new nets have none.
set rerouted 0
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco1: [llength $added] cells added, [llength $fill_removed] fill cells removed, [dict size $touched] nets routed, $rerouted of them rerouted"
global_route -end_incremental -congestion_iterations 5 -congestion_report_file $reports/congestion_eco1.rpt
write_db $build/5_eco1_work.odb

proc route {} {
    detailed_route -output_drc $::reports/eco1_drc.rpt -verbose 1 -droute_end_iter 29
    set handle [open $::reports/eco1_drc.rpt]
    set violations [regexp -all {violation type:} [read $handle]]
    close $handle
    if {$violations} {
        error "eco1: detailed routing ends with $violations violations, see $::reports/eco1_drc.rpt"
    }
}
route

# ANTENNAS
# The rerouted address and queued nets can break the antenna rule at a gate that the frozen design protected. Each
# gate pin over the ratio gets a diode in a run of fill beside it, and its net is routed again.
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

set diodes 0
for {set round 1} {$round <= 3} {incr round} {
    check_antennas -report_file $reports/antenna_eco1_$round.txt
    set pins [antenna_pins $reports/antenna_eco1_$round.txt]
    if {![llength $pins]} {
        break
    }
    if {$round == 3} {
        error "eco1: [llength $pins] gate pins over the antenna ratio after two rounds of diodes"
    }
    global_route -start_incremental
    set nets [dict create]
    foreach item $pins {
        lassign $item net_name inst_name
        set net [$block findNet $net_name]
        set gate [$block findInst $inst_name]
        incr diodes
        set diode [add_cell sky130_fd_sc_hd__diode_2 eco1_antenna_$diodes [center $gate]]
        [$diode findITerm DIODE] connect $net
        dict set touched $net 1
        dict set nets $net 1
        puts "eco1: [$diode getName] for $inst_name on $net_name"
    }
    global_connect
    foreach net [dict keys $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_iterations 5 -congestion_report_file $reports/congestion_eco1_antenna.rpt
    route
}
puts "eco1: $diodes antenna diodes"
check_placement -verbose

# RECORD
puts "eco1: [llength $added] cells added, [llength $fill_removed] fill cells removed, [dict size $touched] nets routed"
set handle [open $reports/eco1_changes.txt w]
puts $handle "cells added: [join [lmap inst $added {$inst getName}] { }]"
puts $handle "fill removed: [join $fill_removed { }]"
puts $handle "nets routed: [join [lsort [lmap net [dict keys $touched] {$net getName}]] { }]"
close $handle
write_db $build/5_eco1.odb
