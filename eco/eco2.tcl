source flow/corners.tcl

set start $::env(ECO2_START)
read_db $start
set ::clock_tree_built 1
read_flow_constraints
source flow/layer_rc.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
source eco/fill_sites.tcl

# CELLS OF THE CHANGE
# Each SRAM's clk0 gets an sdlclkp_4 of its own beside the pin. Its CLK stays on the SRAM's present tap: every SRAM
# pin arrives by 3.19 ns at ss, and with the gate's 0.31 ns it stays inside the skew bound of the earliest sink
# (2.893 ns) plus 0.7 ns, while five of the eight taps drive the SRAM alone and would be left with no load if the gate
# were fed from further up. At about 10 fF the size 4 gives the SRAM a 0.09 ns edge, against 0.18 ns from a size 1.
set gate_master sky130_fd_sc_hd__sdlclkp_4

proc buffer_tree {net} {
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

# The select is the SRAM's csb0 inverted. It is found by following csb0 back through buffers to the first net of
# the other polarity.
proc select_net {sram} {
    set net [[$sram findITerm csb0] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco2: [$sram getName]/csb0 has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set net [[$inst findITerm A] getNet]
        if {[regexp {__(clk)?inv_[0-9]+$} $master]} {
            return $net
        }
        if {![regexp {__(clk)?buf_[0-9]+$} $master]} {
            error "eco2: [$sram getName]/csb0 comes from [$inst getName] ($master), not an inverter"
        }
    }
}

set scan_nets [buffer_tree [[$block findBTerm scan_en] getNet]]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend srams $inst
    }
}
if {[llength $srams] != 8} {
    error "eco2: [llength $srams] SRAMs, expected 8"
}

# EDIT
set added {}
set fill_removed {}
set touched [dict create]
global_route -start_incremental

foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
    set clock_pin [$sram findITerm clk0]
    set tap [$clock_pin getNet]
    set select [select_net $sram]
    set prefix [string map {.u_sram.u_macro ""} [$sram getName]]
    set gate [add_cell $gate_master $prefix.u_sram_gate.u_cell [center $clock_pin]]
    set scan [nearest_net $scan_nets [center $gate]]

    set gated [odb::dbNet_create $block $prefix.sram_clk]
    $gated setSigType CLOCK
    $clock_pin disconnect
    [$gate findITerm CLK] connect $tap
    [$gate findITerm GCLK] connect $gated
    $clock_pin connect $gated
    [$gate findITerm GATE] connect $select
    [$gate findITerm SCE] connect $scan
    foreach net [list $tap $gated $select $scan] {
        dict set touched $net 1
    }
    puts "eco2: [$gate getName] CLK [$tap getName] GATE [$select getName] SCE [$scan getName] GCLK [$gated getName]"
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
# Only the nets whose pins changed lose their wires; the gated clocks are new.
set rerouted 0
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco2: [llength $added] cells added, [llength $fill_removed] fill cells removed, [dict size $touched] nets routed, $rerouted of them rerouted"
global_route -end_incremental -congestion_iterations 5 -congestion_report_file $reports/congestion_eco2.rpt

# TIMING OF THE CHANGE
# On global-route parasitics, before the detailed router: the new gates' enables at their own clock pins, and the
# edge at each SRAM. A miss stops the stage, since the change then needs a repair that this script does not make.
estimate_parasitics -global_routing
set misses 0
foreach gate $added {
    set name [$gate getName]
    set setup [get_property [get_pins $name/GATE] slack_max]
    set hold [get_property [get_pins $name/GATE] slack_min]
    set slew [get_property [get_pins $name/GCLK] slew_max]
    puts "eco2: $name GATE setup [format %.3f $setup] hold [format %.3f $hold] ns, GCLK slew [format %.3f $slew] ns"
    if {$setup < 0 || $hold < 0 || $slew > 0.75} {
        incr misses
    }
}
if {$misses} {
    error "eco2: $misses new gates miss their enable timing or slew on global-route parasitics"
}
write_db $build/5_eco2_work.odb

proc route {} {
    detailed_route -output_drc $::reports/eco2_drc.rpt -verbose 1 -droute_end_iter 29
    set handle [open $::reports/eco2_drc.rpt]
    set violations [regexp -all {violation type:} [read $handle]]
    close $handle
    if {$violations} {
        error "eco2: detailed routing ends with $violations violations, see $::reports/eco2_drc.rpt"
    }
}
route

# ANTENNAS
# A rerouted net can break the antenna rule at a gate that the frozen design protected. Each gate pin over the ratio
# gets a diode in a run of fill beside it, and its net is routed again.
set diodes 0
for {set round 1} {$round <= 3} {incr round} {
    check_antennas -report_file $reports/antenna_eco2_$round.txt
    set pins [antenna_pins $reports/antenna_eco2_$round.txt]
    if {![llength $pins]} {
        break
    }
    if {$round == 3} {
        error "eco2: [llength $pins] gate pins over the antenna ratio after two rounds of diodes"
    }
    global_route -start_incremental
    set nets [dict create]
    foreach item $pins {
        lassign $item net_name inst_name
        set net [$block findNet $net_name]
        set gate [$block findInst $inst_name]
        incr diodes
        set diode [add_cell sky130_fd_sc_hd__diode_2 eco2_antenna_$diodes [center $gate]]
        [$diode findITerm DIODE] connect $net
        dict set touched $net 1
        dict set nets $net 1
        puts "eco2: [$diode getName] for $inst_name on $net_name"
    }
    global_connect
    foreach net [dict keys $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_iterations 5 -congestion_report_file $reports/congestion_eco2_antenna.rpt
    route
}
puts "eco2: $diodes antenna diodes"
check_placement -verbose

# RECORD
puts "eco2: [llength $added] cells added, [llength $fill_removed] fill cells removed, [dict size $touched] nets routed"
set handle [open $reports/eco2_changes.txt w]
puts $handle "cells added: [join [lmap inst $added {$inst getName}] { }]"
puts $handle "fill removed: [join $fill_removed { }]"
puts $handle "nets routed: [join [lsort [lmap net [dict keys $touched] {$net getName}]] { }]"
close $handle
write_db $build/5_eco2.odb
