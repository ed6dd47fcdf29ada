source flow/setup.tcl
source flow/clock_taps.tcl

read_db $build/3_place.odb
read_flow_constraints
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {*probe* *lpflow* *clkdlybuf* *dlymetal*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set tap_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set trunk_nets {}

proc input_iterms {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Repeaters about every repeat_distance along an L from start to end, east-west leg first; returns the last
# repeater, which stands at the end.
proc run_trunk {name input start end} {
    lassign $start x0 y0
    lassign $end x1 y1
    set horizontal [expr {abs($x1 - $x0)}]
    set length [expr {$horizontal + abs($y1 - $y0)}]
    set stages [expr {max(1, int(ceil(double($length) / $::repeat_distance)))}]
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set distance [expr {$length * $stage / $stages}]
        if {$distance <= $horizontal} {
            set x [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $horizontal)}]
        }
        set repeater [clock_buffer ${name}_$stage $::trunk_buffer $x $y $net]
        set net [output_net $repeater]
        lappend ::trunk_nets $net
    }
    return $repeater
}

# Centres of the sinks in each square of the given size, for regions without a spine.
proc cluster_points {iterms size} {
    set cells [dict create]
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        dict lappend cells "[expr {$x / $size}] [expr {$y / $size}]" $iterm
    }
    set points {}
    dict for {cell members} $cells {
        lappend points [centre $members]
    }
    return $points
}

proc move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Each sink joins its nearest tap; flops and macros take the tap's flop buffer, below which the tree builder works.
# Local clock gates take a clkbuf_16 of their own that drives them directly: the gate itself stands for the tree
# level that the flops get below their tap.
proc hang_sinks {name input sinks points} {
    set taps {}
    set groups [dict create]
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        set best 0
        set best_distance {}
        for {set index 0} {$index < [llength $points]} {incr index} {
            lassign [lindex $points $index] tap_x tap_y
            set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
            if {$best_distance eq {} || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set kind [expr {[is_clock_gate [$iterm getInst]] ? "gates" : "flops"}]
        dict lappend groups "$best $kind" $iterm
    }
    dict for {key iterms} $groups {
        lassign $key index kind
        lassign [lindex $points $index] x y
        set master [expr {$kind eq "gates" ? $::trunk_buffer : $::tap_buffer}]
        set tap [clock_buffer ${name}_tap${index}_$kind $master $x $y $input]
        move_sinks $iterms [output_net $tap]
        lappend taps $tap
    }
    return $taps
}

# ROOT
# The root buffer stands at the clk_line pin and drives the regional gates and the ungated trunk.
set clock_port [$block findBTerm clk_line]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_sinks [input_iterms $clock_net]
set root [clock_buffer clock_root $trunk_buffer [expr {[$core xMin] + round(5 * $dbu)}] $pin_y $clock_net]
move_sinks $root_sinks [output_net $root]
set root_net [output_net $root]
lappend trunk_nets $root_net

# REGIONS
# A regional gate is a clock gate on the root net; a bar's gate is the one whose sinks hold SRAMs, whose band
# gives the spine.
set gates {}
set ungated {}
foreach iterm $root_sinks {
    if {[is_clock_gate [$iterm getInst]]} {
        lappend gates [$iterm getInst]
    } else {
        lappend ungated $iterm
    }
}
if {[llength $gates] != 5} {
    error "expected 5 regional gates on clk_line, found [llength $gates]"
}
puts "regional gates: [llength $gates], ungated clk_line sinks: [llength $ungated]"

# A 1 mm stage of clkbuf_16 took 0.57 ns at the slow corner. With stages 1.5 mm apart, and the bar logic on a trunk
# of its own, bar 3's spine taps came from 3.40 to 2.88 ns.
set repeat_distance [expr {round(1500 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tap_pitch [expr {round(300 * $dbu)}]
set cluster_size [expr {round(400 * $dbu)}]
set strip_tap_x [expr {[$core xMax] - round(50 * $dbu)}]
set all_taps {}

# Each regional gate drives, through buffers beside it, a trunk to the centre of its logic, and for a bar a second
# trunk to the spine along its band's channel, which serves the sinks over the SRAM array and in the east strip.
foreach gate $gates {
    set region [[$gate findITerm GCLK] getNet]
    set region_name [regsub -all {[^A-Za-z0-9]+} [$region getName] _]
    set sinks [input_iterms $region]
    set srams {}
    foreach sink [clock_sinks $region] {
        if {[[[$sink getInst] getMaster] getType] eq "BLOCK"} {
            lappend srams [$sink getInst]
        }
    }
    lassign [$gate getLocation] gate_x gate_y
    set start [list [expr {$gate_x + round(15 * $dbu)}] $gate_y]
    set logic_sinks $sinks

    if {[llength $srams]} {
        # SPINE
        set spine_x [lindex [[lindex $srams 0] getLocation] 0]
        set band_y [lindex [[lindex $srams 0] getLocation] 1]
        foreach sram $srams {
            lassign [$sram getLocation] x y
            set spine_x [expr {min($spine_x, $x)}]
            set band_y [expr {min($band_y, $y)}]
        }
        set spine_y [expr {$band_y - round(30 * $dbu)}]
        set spine_sinks {}
        set logic_sinks {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] ok x y
            if {$x >= $spine_x - round(50 * $dbu)} {
                lappend spine_sinks $iterm
            } else {
                lappend logic_sinks $iterm
            }
        }
        set head [clock_buffer trunk_${region_name}_spine_0 $trunk_buffer {*}$start $region]
        lappend trunk_nets [output_net $head]
        set spine_start [list [expr {$spine_x - round(20 * $dbu)}] $spine_y]
        set driver [run_trunk trunk_${region_name}_spine [output_net $head] $start $spine_start]
        set points {}
        for {set x $spine_x} {$x < $strip_tap_x - $tap_pitch / 2} {incr x $tap_pitch} {
            lappend points [list $x $spine_y]
        }
        lappend points [list $strip_tap_x $spine_y]
        set taps [hang_sinks spine_$region_name [output_net $driver] $spine_sinks $points]
        lappend all_taps {*}$taps
        puts "$region_name: [llength $srams] SRAMs, spine at y [expr {$spine_y / double($dbu)}] um, [llength $spine_sinks] sinks on [llength $taps] spine taps"
    }

    if {[llength $logic_sinks]} {
        set head [clock_buffer trunk_${region_name}_0 $trunk_buffer [lindex $start 0] [expr {[lindex $start 1] + $row_height}] $region]
        lappend trunk_nets [output_net $head]
        set end [centre $logic_sinks]
        set driver [run_trunk trunk_$region_name [output_net $head] $start $end]
        set points [cluster_points $logic_sinks $cluster_size]
        set taps [hang_sinks region_$region_name [output_net $driver] $logic_sinks $points]
        lappend all_taps {*}$taps
        puts "$region_name: [llength $logic_sinks] sinks, trunk ends at [expr {[lindex $end 0] / double($dbu)}] [expr {[lindex $end 1] / double($dbu)}] um, [llength $taps] taps"
    }
}

# The ungated flops lie all over the west half, so each square of them gets its own trunk from the root.
set head_x [expr {[$core xMin] + round(20 * $dbu)}]
set clusters [dict create]
foreach iterm $ungated {
    lassign [$iterm getAvgXY] ok x y
    dict lappend clusters "[expr {$x / $cluster_size}]_[expr {$y / $cluster_size}]" $iterm
}
set index 0
dict for {cell members} $clusters {
    set head [clock_buffer trunk_line${index}_0 $trunk_buffer $head_x [expr {$pin_y + $index * $row_height}] $root_net]
    lappend trunk_nets [output_net $head]
    set end [centre $members]
    set driver [run_trunk trunk_line$index [output_net $head] [$head getLocation] $end]
    lappend all_taps {*}[hang_sinks region_line$index [output_net $driver] $members [list $end]]
    incr index
}
puts "ungated: [llength $ungated] sinks on $index trunks"

# NON-DEFAULT RULE
# Trunks and spines take double width and spacing on met3 and met4.
create_ndr -name trunk_rule -spacing {met3 0.6 met4 0.6} -width {met3 0.6 met4 0.6}
foreach net $trunk_nets {
    assign_ndr -ndr trunk_rule -net [$net getName]
}

# TAP REPORT
# Taps are delayed against each other after the tree is built, from the arrivals at their sinks.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set handle [open $reports/trunk_taps.txt w]
puts $handle [format "%-36s %6s %9s %9s %12s" tap sinks "input ns" "slew ns" "x, y um"]
foreach tap $all_taps {
    lassign [$tap getLocation] x y
    set pin [get_pins [pin_name [$tap findITerm A]]]
    puts $handle [format "%-36s %6d %9.3f %9.3f %5.0f, %5.0f" [$tap getName] [llength [input_iterms [output_net $tap]]] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $handle
puts [exec cat $reports/trunk_taps.txt]

# LEGALIZE
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

write_db $build/4_trunk.odb
