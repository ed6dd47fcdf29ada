source flow/corners.tcl

set_thread_count 14

read_db $build/5_route.odb
set ::clock_tree_built 1
read_flow_constraints
source flow/layer_rc.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {*probe* *lpflow* *clkdlybuf* *dlymetal* sky130_fd_sc_hd__and2_0}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The timer reads the extraction only through a SPEF; without it the repair saw wire-load delays. Each corner reads
# its own extraction, so the repair sees the wiring that sign-off times. A net that the repair changes falls back to
# wire-load models (EST-0027): with an estimate set before the SPEFs, placement or global route, the repair stopped
# on an inconsistent parasitics state (EST-0104).
read_spef -corner slow $build/5_route_max.spef
read_spef -corner fast $build/5_route_min.spef
puts "before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# FILL
# The fill came from filler_placement, whose cells are named FILLER_; remove_fillers would leave the decaps.
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

# REPAIR
# Only new and resized cells move: the rest are locked around legalization.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
# The nets on the flops' asynchronous reset and set pins stay as routed. Each time the repair rebuffered one, some
# RESET_B on it had no access point left among the routed neighbours when the net was routed again, which stops the
# router (DRT-1231), whether or not the flop itself changed.
set reset_nets 0
foreach inst [$block getInsts] {
    foreach name {RESET_B SET_B} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
            [$iterm getNet] setDoNotTouch 1
            incr reset_nets
        }
    }
}
puts "reset and set nets kept as routed: $reset_nets"
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 5 -setup_margin 0.05
repair_timing -hold -hold_margin 0.05

# Flops keep their size. A flop resized and legalized among routed neighbours twice left its RESET_B without an
# access point, which stops the router (DRT-1231); as dont-touch cells they stopped the repair instead (RSZ-3006).
set restored 0
foreach inst [$block getInsts] {
    if {![dict exists $before $inst]} {
        continue
    }
    set master [lindex [dict get $before $inst] 0]
    if {[regexp {__s?df} $master] && $master ne [[$inst getMaster] getName]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
    }
}
puts "flops restored to their routed size: $restored"

set resized 0
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $before $inst]} {
        continue
    }
    if {[lindex [dict get $before $inst] 0] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# New and resized cells keep a site from their neighbours, whose pins at the cell edge need their access: a buffer
# that the ECO placed against a routed flop left its RESET_B without an access point (DRT-1231, run E).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set moving {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend moving [$inst getName]
    }
}
if {[llength $moving]} {
    set_placement_padding -instances [get_cells $moving] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of every net on a new, resized or moved cell, and of every net whose pins changed, are destroyed, so that
# the router joins their pins again.
set touched [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
        dict set touched $net 1
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [dict get $before $inst] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched $net 1
        }
    }
}

# The nets that the routing stage left with a violation keep their wires, and the router repairs them in place:
# with their wires gone, a RESET_B on one of them had no access point among the routed neighbours (DRT-1231).
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before $inst]} {
        incr added
    }
}
puts "eco: $added cells added, $resized resized, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_iterations 5 -allow_congestion -congestion_report_file $reports/congestion_eco.rpt

# DETAILED ROUTE
set route_args {-verbose 1 -droute_end_iter 29}
detailed_route -output_drc $reports/eco_drc.rpt {*}$route_args

# ANTENNAS
# Diodes for the nets still over the ratio, inside an incremental global route, so that only the nets on a new
# diode lose their wires and the router joins them again. A round of diodes followed by a plain detailed route went
# back over the whole block (49,603 violations after its first pass): the router then started from new guides for
# every net.
check_antennas -report_file $reports/antenna_eco_before.txt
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
puts "antenna diodes: $diodes, nets rerouted: [dict size $rerouted]"
global_route -end_incremental -congestion_iterations 5 -allow_congestion -congestion_report_file $reports/congestion_antenna.rpt
if {$diodes} {
    detailed_route -output_drc $reports/eco_drc.rpt {*}$route_args
}
check_antennas -report_file $reports/antenna_eco.txt

# FILL AND DECAP
# The tie cells' padding is for legalization only; the fill may abut them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

write_db $build/5_eco.odb
