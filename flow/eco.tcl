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
# The flow times only the slow and fast corners, and sign-off's typical corner missed hold by more than the fast one
# (run E: -0.078 ns at tt, -0.066 ns at ff), so hold is repaired with 0.12 ns to spare.
repair_timing -hold -hold_margin 0.12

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
# The router runs in processes of its own (flow/eco_route.tcl) on the database written here. A run that stops on a
# pin without an access point (DRT-1231) moves that cell and exits with status 3, and the next run starts from the
# database it wrote: a second routing run in the same session went on from the first run's state and added about
# 9,000 violations a pass.
write_db $build/5_eco_work.odb
for {set attempt 1} {$attempt <= 6} {incr attempt} {
    if {![catch {exec openroad -no_init -exit flow/eco_route.tcl >@ stdout 2>@ stderr} message options]} {
        break
    }
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3 || $attempt == 6} {
        error "routing the ECO failed: $message"
    }
    puts "eco: routing again, attempt [expr {$attempt + 1}]"
}
