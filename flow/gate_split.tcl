set_thread_count 14
set build $::env(BUILD)
set reports $build/reports

# LOCAL GATE SPLIT
# Sign-off holds every register clock pin to 150 ps of slew at the typical corner. The tree stage gives each local
# clock gate a group of up to 8 flops within 60 um, which comes to about 0.13 ns; in release 1.5's first layout one
# sdlclkp_4, the largest gate of the library, drove 8 flops over 58 x 44 um at 157.5 ps, the only check that
# sign-off failed. Here the database after the last ECO round is timed at tt on its own extraction at the kit's
# nominal rules (made in a session of its own by flow/last_round_check.tcl, as sign-off extracts). Each gate with a
# register clock pin over GATE_SPLIT_SLEW gets a copy on its CLK, GATE and SCE nets, placed at the middle of the half
# of its flops farther along the group's longer side; that half moves to the copy. Only the copies move in
# legalization, and the router joins the changed nets in flow/eco_route.tcl, as in the ECO rounds. Without such a
# gate the database goes on unchanged.
set input $::env(SPLIT_INPUT)
set eco_name $::env(ECO_OUTPUT)
set limit [expr {[info exists ::env(GATE_SPLIT_SLEW)] ? $::env(GATE_SPLIT_SLEW) : 0.140}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(SRAM_LIB)
read_db $input
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPLIT_SPEF)
set block [ord::get_db_block]

proc pin_slew {pin} {
    set worst 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

# Register clock pins by their database pin, and the gates that drive one over the limit, in database order.
set register_pins [dict create]
set over [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set register_pins $iterm 1
    set slew [pin_slew $pin]
    if {$slew <= $limit} {
        continue
    }
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match *sdlclkp* [[[$other getInst] getMaster] getName]]} {
            set gate [$other getInst]
            dict set over $gate [expr {max($slew, [dict exists $over $gate] ? [dict get $over $gate] : 0.0)}]
        }
    }
}

set splits {}
foreach inst [$block getInsts] {
    if {![dict exists $over $inst]} {
        continue
    }
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [dict exists $register_pins $iterm]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] >= 2} {
        puts [format "gate split: %s drives %d flops, %.4f ns at tt (limit %.3f)" [$inst getName] [llength $sinks] [dict get $over $inst] $limit]
        lappend splits [list $inst $sinks]
    }
}
puts "gate split: [llength $splits] gates over $limit ns at tt"

if {![llength $splits]} {
    write_db $build/$eco_name.odb
    exit
}

proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    set site [[[lindex [$::block getRows] 0] getSite] getWidth]
    set x [expr {($x / [llength $iterms]) / $site * $site}]
    set y [expr {$y / [llength $iterms]}]
    return [list $x $y]
}

# The fill came from filler_placement, whose cells are named FILLER_.
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

set_routing_layers -signal met1-met4 -clock met3-met4
global_route -start_incremental

set touched [dict create]
set copies {}
foreach split $splits {
    lassign $split inst sinks
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$dx >= $dy ? 0 : 1}]
    lassign [$inst getLocation] gx gy
    set gate_position [expr {$axis == 0 ? $gx : $gy}]
    # The half nearer the gate stays on it.
    set ordered [lsort -command [list apply {{axis a b} {
        set pa [lindex [[$a getInst] getLocation] $axis]
        set pb [lindex [[$b getInst] getLocation] $axis]
        if {$pa != $pb} { return [expr {$pa < $pb ? -1 : 1}] }
        return [string compare [[$a getInst] getName] [[$b getInst] getName]]
    }} $axis] $sinks]
    set half [expr {[llength $ordered] / 2}]
    set low [lrange $ordered 0 [expr {$half - 1}]]
    set high [lrange $ordered $half end]
    set low_middle [lindex [centre $low] $axis]
    set high_middle [lindex [centre $high] $axis]
    set moved [expr {abs($gate_position - $low_middle) <= abs($gate_position - $high_middle) ? $high : $low}]

    set name "[$inst getName]_split"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    $copy setLocation {*}[centre $moved]
    $copy setPlacementStatus PLACED
    foreach pin {CLK GATE SCE} {
        set net [[$inst findITerm $pin] getNet]
        [$copy findITerm $pin] connect $net
        dict set touched $net 1
    }
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    dict set touched [[$inst findITerm GCLK] getNet] 1
    dict set touched $output 1
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
    }
    lappend copies $copy
    puts "gate split: $name drives [llength $moved] flops at [$copy getLocation]"
}

# Only the copies move in legalization.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $copies $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -instances [get_cells [lmap copy $copies {$copy getName}]] -left 1 -right 1
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach copy $copies {
    puts "gate split: [$copy getName] legalized at [$copy getLocation]"
}

foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "gate split: [llength $copies] gates added, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_iterations 5 -allow_congestion -congestion_report_file $reports/congestion_$eco_name.rpt

write_db $build/${eco_name}_work.odb
for {set attempt 1} {$attempt <= 6} {incr attempt} {
    if {![catch {exec openroad -no_init -exit flow/eco_route.tcl >@ stdout 2>@ stderr} message options]} {
        break
    }
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3 || $attempt == 6} {
        error "routing the gate split failed: $message"
    }
    puts "gate split: routing again, attempt [expr {$attempt + 1}]"
}
