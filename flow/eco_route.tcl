source flow/corners.tcl

set_thread_count 14

set eco_name $::env(ECO_OUTPUT)
read_db $build/${eco_name}_work.odb
set block [ord::get_db_block]
set revision_b [expr {[info exists ::env(FLOW_REVISION)] && $::env(FLOW_REVISION) eq "b"}]
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {*probe* *lpflow* *clkdlybuf* *dlymetal* sky130_fd_sc_hd__and2_0}

# Each step that ends is marked on the block under the round's name, so that a run after a DRT-1231 starts where the
# last one stopped, and the second round does not take the first round's marks for its own.
proc done {step} {
    set property [odb::dbIntProperty_find $::block ${::eco_name}_$step]
    return [expr {$property ne "NULL" && [$property getValue]}]
}

proc mark {step value} {
    set property [odb::dbIntProperty_find $::block ${::eco_name}_$step]
    if {$property eq "NULL"} {
        odb::dbIntProperty_create $::block ${::eco_name}_$step $value
    } else {
        $property setValue $value
    }
}

# PIN ACCESS
# The router works out pin access again for every cell, and in each ECO run on run E's database it found none for
# the RESET_B of one routed flop that nothing near it had changed (DRT-1231), which stops it before it writes
# anything. That cell moves by a site, where its access is computed afresh, and its nets lose their wires.
proc free_at {inst x} {
    set box [$inst getBBox]
    set x_max [expr {$x + [$box getDX]}]
    foreach other [$::block getInsts] {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] && [$other_box xMin] < $x_max && [$other_box xMax] > $x} {
            return 0
        }
    }
    return 1
}

# Revision B's trunk and spare cells are fixed and stay where they are.
proc move_by_site {inst} {
    if {$::revision_b && [$inst isFixed]} {
        error "[$inst getName] is fixed and has a pin without an access point"
    }
    set site [[[lindex [$::block getRows] 0] getSite] getWidth]
    lassign [$inst getLocation] x y
    foreach step {1 -1 2 -2 3 -3} {
        if {[free_at $inst [expr {$x + $step * $site}]]} {
            $inst setLocation [expr {$x + $step * $site}] $y
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            return $step
        }
    }
    error "no free site beside [$inst getName]"
}

# Revision B: the router reads its own rule wires back with same-net Metal Spacing violations (3,307 on met3 in the
# routed database, which its last pass had left with none), and its repair passes then route those trunk nets again
# in pieces (168 after the first ECO round, seen as split RC networks in the extraction). Each routing run of the
# revision therefore starts from the guides with every signal wire destroyed, as the routing stage does.

proc route {} {
    if {$::revision_b} {
        set destroyed 0
        foreach net [$::block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        puts "eco: wires destroyed before routing: $destroyed"
    }
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::reports/${::eco_name}_drc.rpt -verbose 1 -droute_end_iter 29} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    if {![regexp {Pin (\S+)/[A-Za-z0-9_]+ does not have access point} $log -> name]} {
        error $message
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "DRT-1231 on $name, which is not in the block"
    }
    puts "eco: no access point on $name, moved by [move_by_site $inst] sites"
    write_db $::build/${::eco_name}_work.odb
    exit 3
}

# DETAILED ROUTE
if {![done routed]} {
    route
    mark routed 1
    write_db $build/${eco_name}_work.odb
}

# ANTENNAS
# Diodes for the nets still over the ratio, inside an incremental global route, so that only the nets on a new
# diode lose their wires and the router joins them again. A round of diodes followed by a plain detailed route went
# back over the whole block (49,603 violations after its first pass): the router then started from new guides for
# every net. Run F's one round left 6 of 95 nets over the ratio, so rounds go on while a round adds diodes.
proc value {step} {
    set property [odb::dbIntProperty_find $::block ${::eco_name}_$step]
    return [expr {$property eq "NULL" ? 0 : [$property getValue]}]
}

for {set round 1} {$round <= 3} {incr round} {
    if {![done antennas_$round]} {
        check_antennas -report_file $reports/antenna_${eco_name}_before_$round.txt
        set cells [dict create]
        foreach inst [$block getInsts] {
            dict set cells $inst 1
        }
        global_route -start_incremental
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 10 -allow_congestion
        set diodes 0
        set rerouted [dict create]
        foreach inst [$block getInsts] {
            if {[dict exists $cells $inst]} {
                if {[$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                }
                continue
            }
            incr diodes
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set rerouted $net 1
                }
            }
        }
        detailed_placement
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
                $inst setPlacementStatus PLACED
            }
        }
        foreach net [dict keys $rerouted] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "antenna round $round: $diodes diodes, nets rerouted: [dict size $rerouted]"
        global_route -end_incremental -congestion_iterations 5 -allow_congestion -congestion_report_file $reports/congestion_${eco_name}_antenna.rpt
        mark antennas_$round 1
        mark diodes_$round $diodes
        mark diodes_routed_$round [expr {$diodes == 0}]
        write_db $build/${eco_name}_work.odb
    }
    if {![done diodes_routed_$round]} {
        route
        mark diodes_routed_$round 1
        write_db $build/${eco_name}_work.odb
    }
    if {[value diodes_$round] == 0} {
        break
    }
}
check_antennas -report_file $reports/antenna_$eco_name.txt

# RESIDUAL VIOLATIONS
# Nets that the last route left in a violation lose their wires and are routed once more from their guides: run M's
# second round ended with a signal net shorted to VGND along bar 1's west SRAM. A violation left after that stops
# the stage, with the report named.
proc violations {} {
    set handle [open $::reports/${::eco_name}_drc.rpt]
    set text [read $handle]
    close $handle
    set nets [dict create]
    foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets $net 1
        }
    }
    return [list [regexp -all {violation type:} $text] [dict keys $nets]]
}

lassign [violations] count nets
if {$count && ![done residual]} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: $count violations after routing, [llength $nets] nets routed again"
    mark residual 1
    write_db $build/${eco_name}_work.odb
}
if {[done residual] && ![done residual_routed]} {
    route
    mark residual_routed 1
    write_db $build/${eco_name}_work.odb
}
lassign [violations] count nets
if {$count} {
    error "eco: detailed routing ends with $count violations, see $reports/${eco_name}_drc.rpt"
}

# FILL AND DECAP
# The tie cells' padding is for legalization only; the fill may abut them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

write_db $build/$eco_name.odb
