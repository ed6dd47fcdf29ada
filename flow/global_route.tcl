source flow/corners.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_flow_constraints
source flow/layer_rc.tcl
set_dont_use {*probe* *lpflow* *clkdlybuf* *dlymetal* sky130_fd_sc_hd__and2_0}

# GLOBAL ROUTE
# Signals stay on met1 to met4; met5 holds only the supply straps. The adjustments are set here, where only the
# router reads them.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
pin_access

# Revision B: the routing cells that an SRAM's top edge crosses by more than 0.8 um have no vertical capacity, so a
# wire that runs along their channel part can leave them only over an overflowing edge; every overflowing edge of
# attempts A2 and A3 was one of those, on nets that ran into that row from the gap. The row's channel part, which
# holds no cell (flow/sram_edges.tcl), is closed to the router on met1 and met3 too. The obstruction starts 0.5 um
# above the edge, clear of the SRAM's pins.
if {[info exists ::env(FLOW_REVISION)] && $::env(FLOW_REVISION) eq "b"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set routing_cell [expr {round(6.9 * $dbu)}]
    set met3 [[ord::get_db_tech] findLayer met3]
    set met4 [[ord::get_db_tech] findLayer met4]
    set closed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        # The SRAM's met3 obstructions end 4.16 um under its top edge, where it has no met3 pin, and in attempt A4 the
        # router ran its wires along that strip into the closed row instead.
        odb::dbObstruction_create $block $met3 [$box xMin] [expr {[$box yMax] - round(7.1 * $dbu)}] [$box xMax] [$box yMax]
        # Its met4 obstructions cover 97.8% of it, and in attempt A5 the router still took nets from the channel
        # above straight down through the gaps between them, entering over the top edge. met4 is closed over the
        # macro but for 2 um along its edges, where its met4 pins lie.
        odb::dbObstruction_create $block $met4 [expr {[$box xMin] + round(2 * $dbu)}] [expr {[$box yMin] + round(2 * $dbu)}] \
            [expr {[$box xMax] - round(2 * $dbu)}] [expr {[$box yMax] - round(2 * $dbu)}]
        set into [expr {[$box yMax] % $routing_cell}]
        if {$into <= round(0.8 * $dbu)} {
            continue
        }
        set row_top [expr {[$box yMax] - $into + $routing_cell}]
        odb::dbObstruction_create $block $met3 [$box xMin] [expr {[$box yMax] + round(0.5 * $dbu)}] [$box xMax] [expr {$row_top - 1}]
        set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu)}] [expr {([$box yMax] + round(0.5 * $dbu)) / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {($row_top - 1) / double($dbu)}]] -layer met1 -adjustment 1.0
        incr closed
    }
    puts "routing rows over SRAM top edges closed: $closed"
}

set revision_b [expr {[info exists ::env(FLOW_REVISION)] && $::env(FLOW_REVISION) eq "b"}]
if {$revision_b} {
    set trunk_names [lmap line [split [string trim [read [open $build/trunk_nets.txt]]] "\n"] {lindex $line 0}]
    foreach name $trunk_names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
            error "trunk net $name is missing or has lost its rule"
        }
        foreach iterm [$net getITerms] {
            [$iterm getInst] setPlacementStatus FIRM
        }
    }
    set_dont_touch [get_nets $trunk_names]
} else {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
}
# A run that ends with overflow goes on, so that detailed routing shows what is left; the overflow stands in the log
# and in the congestion report. The nets of the worst paths on the placement estimate are routed with resistance in
# the cost, so that they keep to met3 and met4: a buffer net of the register read path from the register file to the
# estimator ran 2.3 mm round the south strip on met1 and met2 in run P (3.7 kohm, about 1.1 ns), and the path
# missed setup by 1.45 ns.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Revision B, with no overflow to spare, gives the router 30 rounds: release 1.1's layout fell from 322 to 194
# overflow between 10 and 40.
global_route -congestion_iterations [expr {$revision_b ? 30 : 10}] -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose \
    -critical_nets_percentage 5 -resistance_aware

# TIMING
# Repair with global-route parasitics; legalization and routing then redo only what the repair changed. The
# incremental runs keep going with overflow too: without that, the first one was still iterating after 15 minutes.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations 5 -allow_congestion -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 5
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations 5 -allow_congestion -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose

# ANTENNAS
# A diode may join a trunk net, so the trunk nets are free to change from here; the diodes on them are fixed below.
if {$revision_b} {
    unset_dont_touch [get_nets $trunk_names]
}
# Diodes go in here, on the global routes. Repaired after detailed routing, a round of diodes made the router start
# again from its first pass over the whole block (49,603 violations, against 0 before the round).
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose

global_connect

# The antenna diodes on trunk nets are fixed with the rest, and every trunk net must still carry its rule.
if {$revision_b} {
    set ruled 0
    foreach name $trunk_names {
        set net [[ord::get_db_block] findNet $name]
        foreach iterm [$net getITerms] {
            [$iterm getInst] setPlacementStatus FIRM
        }
        incr ruled [expr {[$net getNonDefaultRule] ne "NULL"}]
    }
    puts "trunk nets with the rule after global route: $ruled of [llength $trunk_names]"
}

write_db $build/5_global.odb

# REPORTS
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -global_routing
set timing $reports/global_route_timing.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay min -group_path_count 3 -digits 3 >> $timing
foreach corner {slow fast} {
    puts "worst slack at the $corner corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_tns -digits 3
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_tns -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.txt
report_design_area
