source flow/corners.tcl
source flow/clock_taps.tcl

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

# CLOCK NETS
# The clock network stays as routed. Run G padded early tap groups with delay cells and copied two overloaded trunk
# stages here; each change put a trunk net back to the router, which took them round the channel ends: 1.26 ns of
# slew on bar 2's spine, its leaves up to 0.19 ns later against their hold at tt and ff, and a head-port register
# 0.51 ns from the ports' mean.
proc clock_nets {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend nets {*}[clock_nets [[$inst findITerm GCLK] getNet]]
        } elseif {[regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
            lappend nets {*}[clock_nets [output_net $inst]]
        }
    }
    return $nets
}
set clock_network [dict create]
foreach port {clk_line clk_cam clk_img clk_ring} {
    foreach net [clock_nets [[$block findBTerm $port] getNet]] {
        dict set clock_network $net 1
    }
}

# SLEW ON ROUTED DETOURS
# The resizer checks slew on its own wire estimate, which knows nothing of a route that the router took round a
# congested channel end. In run F, net7481 had 0.39 pF of wire for 450 um between its pins and gave its flop 1.39 ns
# of slew at ss in the extraction, and repair_design found nothing to do. Each signal net with a pin over the limit
# in the extraction therefore gets a buffer half way between its driver and the middle of its loads, which then
# hang on the buffer, and both halves are routed again.
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set split_nets [dict create]
foreach line [split $violators \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    if {![dict exists $clock_network $net]} {
        dict set split_nets $net $driver
    }
}
set split_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set split_count 0
dict for {net driver} $split_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
    set name slew_split_$split_count
    set buffer [odb::dbInst_create $block $split_buffer $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    incr split_count
}
puts "nets split for slew in the extraction: $split_count"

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
