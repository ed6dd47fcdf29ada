source flow/setup.tcl
source flow/clock_taps.tcl

read_db $build/3_place.odb
read_flow_constraints
source flow/layer_rc.tcl
source flow/clock_rc.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {*probe* *lpflow* *clkdlybuf* *dlymetal* sky130_fd_sc_hd__and2_0}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set tap_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_nets {}
set revision_b [expr {[info exists ::env(FLOW_REVISION)] && $::env(FLOW_REVISION) eq "b"}]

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

# Repeaters along a path of corner points; returns the net that reaches its end, whose loads hang there. The
# repeaters are clkinv_16, which drives 400 fF in 0.4 ns at the slow corner against 0.7 ns for the head's
# clkbuf_16, so the head drives only head_reach of wire and the inverters split the rest, at most repeat_distance
# each. The last repeater stands at the point, so that it and its copies drive only the point's own wiring: in run
# H the copies stood with the last inverter up to 1.3 mm short of the point, each copy drove its own wire through
# the channel, and the router took one of them 3.2 mm round (0.67 pF, 0.94 ns of slew at ss). Where the count is
# odd, the last repeater is a clkbuf_16, so that every point sees the gate's rising edge; its copies also load the
# stage before with 7 fF each against 38 fF for an inverter. A heavy point, one that needs more than two drivers,
# gets one repeater more where that makes the last a clkbuf_16: an estimator point's last inverter and its five
# copies gave the stage before them 0.80 ns of slew at ss in run P.
proc run_trunk {name input path heavy {corners 0}} {
    set length 0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set distances {}
    if {$corners && $length > $::head_length} {
        set distances [corner_distances $path $length $heavy]
    } elseif {$length > $::head_length} {
        set rest [expr {$length - $::head_reach}]
        set count [expr {int(ceil(double($rest) / $::repeat_distance)) + 1}]
        if {$heavy && $count % 2 == 0} {
            incr count
        }
        for {set stage 0} {$stage < $count} {incr stage} {
            lappend distances [expr {$::head_reach + $rest * $stage / ($count - 1)}]
        }
    }
    set net $input
    set stage 1
    foreach distance $distances {
        lassign [point_along $path $distance] x y
        set master $::trunk_inverter
        if {$stage == [llength $distances] && $stage % 2} {
            set master $::trunk_buffer
        }
        set repeater [clock_buffer ${name}_$stage $master $x $y $net]
        set net [output_net $repeater]
        lappend ::trunk_nets $net
        incr stage
    }
    return $net
}

# Repeaters on every corner of the path past the head's reach, and evenly between them at most repeat_distance
# apart, so that each stage is a straight wire and no stage can be routed through another channel than the plan's.
proc corner_distances {path length heavy} {
    set stops {}
    set walked 0
    foreach from [lrange $path 0 end-2] to [lrange $path 1 end-1] {
        incr walked [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        if {$walked > $::head_reach + $::corner_margin && $walked < $length - $::corner_margin} {
            lappend stops $walked
        }
    }
    lappend stops $length
    set distances [list $::head_reach]
    set previous $::head_reach
    foreach stop $stops {
        set parts [expr {max(1, int(ceil(double($stop - $previous) / $::repeat_distance)))}]
        for {set part 1} {$part <= $parts} {incr part} {
            lappend distances [expr {$previous + ($stop - $previous) * $part / $parts}]
        }
        set previous $stop
    }
    # A heavy point needs a clkbuf_16 last, so an even count gets one repeater more, in the longest interval.
    if {$heavy && [llength $distances] % 2 == 0} {
        set longest 0
        for {set index 1} {$index < [llength $distances]} {incr index} {
            set interval [expr {[lindex $distances $index] - [lindex $distances $index-1]}]
            if {$interval > $longest} {
                set longest $interval
                set at $index
            }
        }
        set middle [expr {([lindex $distances $at] + [lindex $distances $at-1]) / 2}]
        set distances [linsert $distances $at $middle]
    }
    return $distances
}

proc point_along {path distance} {
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $leg} {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * min($distance, abs($x1 - $x0))}]
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * max(0, $distance - abs($x1 - $x0))}]
            return [list $x $y]
        }
        set distance [expr {$distance - $leg}]
    }
    return [lindex $path end]
}

# A point west of the SRAM array is reached east-west first. A point in the gap or east of it is reached through
# the channel nearest to it, so that no trunk crosses an SRAM and the trunks share out among the channels' gap ends
# instead of all taking the south channel.
proc trunk_path {start point} {
    lassign $start x0 y0
    lassign $point x1 y1
    if {$::revision_b} {
        return [trunk_path_b $start $point]
    }
    if {$x1 < $::array_left} {
        return [list $start [list $x1 $y0] $point]
    }
    set best {}
    foreach channel_y $::channel_centres {
        if {$best eq {} || abs($channel_y - $y1) < abs($best - $y1)} {
            set best $channel_y
        }
    }
    return [list $start [list $x0 $best] [list $x1 $best] $point]
}

# Revision B: a point west of the array is reached north-south first, from a head column of its own, so that the
# trunks leave the gate bank side by side instead of bundled along the south edge. A point in the gap or east of it
# is reached east along the south strip, whose gap end carries the fewest nets, and then north in the gap: channels
# 1 to 3 carry no trunk at their gap ends. A point under an SRAM column turns along the channel nearest to it from
# the gap; run straight north from the south strip, the trunk to an ungated point at channel 2's gap end crossed two
# west SRAMs, and the router took the rule off two of its stages.
proc trunk_path_b {start point} {
    lassign $start x0 y0
    lassign $point x1 y1
    set south [lindex $::channel_centres 0]
    if {$x1 < $::array_left} {
        return [list $start [list $x0 $y1] $point]
    }
    if {$x1 >= $::array_gap_left && $x1 <= $::array_gap_right} {
        return [list $start [list $x0 $south] [list $x1 $south] $point]
    }
    set nearest [nearest_channel $y1]
    return [list $start [list $x0 $south] [list $::gap_column $south] [list $::gap_column $nearest] [list $x1 $nearest] $point]
}

proc nearest_channel {y} {
    set best {}
    foreach channel_y $::channel_centres {
        if {$best eq {} || abs($channel_y - $y) < abs($best - $y)} {
            set best $channel_y
        }
    }
    return $best
}

# Revision B: a point under an SRAM column or east of the gap moves to the nearer side of the column that a trunk
# may reach, 20 um clear of it, and the point's own net runs on into the channel without the rule. A trunk into a
# channel's gap end to an ungated point under the west column (two taps) made the router take the rule off its
# stages in every round of attempt A3.
proc trunk_point {point} {
    lassign $point x y
    if {!$::revision_b || $x < $::array_left || ($x >= $::array_gap_left && $x <= $::array_gap_right)} {
        return $point
    }
    set clear [expr {round(20 * $::dbu)}]
    if {$x < $::array_gap_left} {
        set x [expr {$x - $::array_left < $::array_gap_left - $x ? $::array_left - $clear : $::array_gap_left + $clear}]
    } else {
        set x [expr {$::array_gap_right - $clear}]
    }
    return [list $x $y]
}

# Revision B: every head stands in a column of its own, head_pitch apart along the bank, whatever its gate.
proc head_place {start} {
    if {!$::revision_b} {
        return $start
    }
    set place [list [expr {$::head_base + $::head_count * $::head_pitch}] [lindex $start 1]]
    incr ::head_count
    return $place
}

# Centres of the sinks in each square of the given size, for regions without a spine. A square whose point would
# carry more than point_limit loads (its local gates and taps) is split by x: 35 loads across one square gave
# 0.81 ns of slew.
proc cluster_points {iterms size} {
    set cells [dict create]
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        dict lappend cells "[expr {$x / $size}] [expr {$y / $size}]" $iterm
    }
    set points {}
    dict for {cell members} $cells {
        set gates 0
        set flops {}
        foreach iterm $members {
            if {[is_clock_gate [$iterm getInst]]} {
                incr gates
            } else {
                lappend flops $iterm
            }
        }
        set loads [expr {$gates + [llength [compact_groups $flops $::group_size $::tap_limit]]}]
        set parts [expr {int(ceil(double($loads) / $::point_limit))}]
        set sorted [lsort -command compare_x $members]
        set part_size [expr {int(ceil(double([llength $sorted]) / $parts))}]
        for {set first 0} {$first < [llength $sorted]} {incr first $part_size} {
            lappend points [centre [lrange $sorted $first [expr {$first + $part_size - 1}]]]
        }
    }
    return $points
}

proc move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Each sink joins its nearest point, and only points that some sink chose get a trunk, each from a head of its own
# beside the driver. At a point, local clock gates hang on the point's net themselves, level with the taps, and
# flops and macros form compact groups, each driven by a tap of its own.
proc sinks_by_point {sinks points} {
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
        dict lappend groups $best $iterm
    }
    return $groups
}

# The loads at a point, sorted by x: local gates and a tap for each compact group of flops and macros.
proc point_loads {iterms} {
    set loads {}
    set flops {}
    foreach iterm $iterms {
        if {[is_clock_gate [$iterm getInst]]} {
            lassign [$iterm getAvgXY] ok x y
            lappend loads [list $x gate $iterm]
        } else {
            lappend flops $iterm
        }
    }
    foreach group [compact_groups $flops $::group_size $::tap_limit] {
        lappend loads [list [lindex [centre $group] 0] group $group]
    }
    return [lsort -integer -index 0 $loads]
}

# Each driver takes an equal share of the loads from west to east: local gates hang on it, and each group of flops
# and macros gets a tap.
proc hang_loads {name index loads drivers} {
    set taps {}
    set share [expr {int(ceil(double([llength $loads]) / max(1, [llength $drivers])))}]
    set count 0
    set position 0
    foreach load $loads {
        set driver [lindex $drivers [expr {$position / max(1, $share)}]]
        lassign $load x kind item
        if {$kind eq "gate"} {
            move_sinks [list $item] $driver
        } else {
            set tap [clock_buffer ${name}_tap${index}_$count $::tap_buffer {*}[centre $item] $driver]
            move_sinks $item [output_net $tap]
            lappend taps $tap
            incr count
        }
        incr position
    }
    return $taps
}

proc point_trunks {name driver_net start sinks points} {
    set groups [sinks_by_point $sinks $points]
    set taps {}
    set head_index 0
    foreach index [lsort -integer [dict keys $groups]] {
        set point [lindex $points $index]
        set head_start [head_place [list [expr {[lindex $start 0] + $head_index * $::head_pitch}] [lindex $start 1]]]
        set loads [point_loads [dict get $groups $index]]
        set parts [expr {int(ceil(double([llength $loads]) / $::driver_limit))}]

        set head [clock_buffer ${name}_${index}_0 $::trunk_buffer {*}$head_start $driver_net]
        lappend ::trunk_nets [output_net $head]
        set point [trunk_point $point]
        set input [run_trunk ${name}_$index [output_net $head] [trunk_path $head_start $point] [expr {$parts > 2}] \
            [expr {$::revision_b && [lindex $point 0] >= $::array_left}]]
        incr head_index

        # A point with more than driver_limit loads gets copies of the trunk's last stage beside it, each driving a
        # share of the loads from west to east: one inverter on 24 loads (0.61 pF) took 0.65 ns and gave the local
        # gates below it 0.6 ns of slew. Where the last stage is a repeater, it stands at the point. Copies spread
        # to the middle of their shares (run K) lengthened the stage before by their branches: 0.59 pF and 0.79 ns
        # of slew at ss on bar 2's first spine point.
        set drivers [list $input]
        set last [[$input getFirstOutput] getInst]
        lassign [$last getLocation] last_x last_y
        for {set part 1} {$part < $parts} {incr part} {
            set copy [clock_buffer [$last getName]_part$part [$last getMaster] $last_x $last_y [[$last findITerm A] getNet]]
            lappend ::trunk_nets [output_net $copy]
            lappend drivers [output_net $copy]
        }
        lappend taps {*}[hang_loads $name $index $loads $drivers]
    }
    return $taps
}

# Revision B: one trunk for a bar, from a head at the bank east along the south strip and north in the gap up its own
# column to the branch point in its band's channel. The last stage and its copies stand there, each copy driving one
# share of one point: the spine points along the gap's centre line, whose nets keep the rule, and the bar's other
# points (the read capture gates under the SRAM columns), whose nets run into the channels without it. Three trunks
# a bar through the channels' gap ends needed six to nine tracks where none was free.
proc bar_trunk {name driver_net start sinks spine_points other_points branch} {
    set points [concat $spine_points $other_points]
    set groups [sinks_by_point $sinks $points]
    set shares {}
    set parts_total 0
    foreach index [lsort -integer [dict keys $groups]] {
        set loads [point_loads [dict get $groups $index]]
        set parts [expr {int(ceil(double([llength $loads]) / $::driver_limit))}]
        lappend shares [list $index $loads $parts]
        incr parts_total $parts
    }
    set head_start [head_place $start]
    set south [lindex $::channel_centres 0]
    set path [list $head_start]
    foreach corner [list [list [lindex $head_start 0] $south] [list [lindex $branch 0] $south] $branch] {
        if {$corner ne [lindex $path end]} {
            lappend path $corner
        }
    }
    set head [clock_buffer ${name}_0_0 $::trunk_buffer {*}$head_start $driver_net]
    lappend ::trunk_nets [output_net $head]
    set input [run_trunk ${name}_0 [output_net $head] $path [expr {$parts_total > 2}] 1]
    set last [[$input getFirstOutput] getInst]
    if {$last eq $head} {
        error "$name: trunk of [llength $path] corners has no repeater"
    }
    lassign [$last getLocation] last_x last_y
    set ::trunk_nets [lrange $::trunk_nets 0 end-1]

    set taps {}
    set copies 0
    foreach share $shares {
        lassign $share index loads parts
        set drivers {}
        for {set part 0} {$part < $parts} {incr part} {
            if {$copies == 0} {
                set driver $input
            } else {
                set driver [output_net [clock_buffer [$last getName]_part$copies [$last getMaster] $last_x $last_y [[$last findITerm A] getNet]]]
            }
            incr copies
            lappend drivers $driver
            if {$index < [llength $spine_points]} {
                lappend ::trunk_nets $driver
            }
        }
        lappend taps {*}[hang_loads $name $index $loads $drivers]
    }
    return $taps
}

# ROOT
# The root buffer stands at the clk_line pin and drives the regional gates and the head of the ungated trunks.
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

# Trunks over head_length get repeaters. Bar 3's farthest point (about 4.0 mm) then has a head driving 0.5 mm, two
# inverters and a clkbuf_16 at the point, about 1.75 mm apart. With two inverters of at most 1.9 mm each, the last
# short of the point, the estimate was 0.53 + 1.24 ns at the slow corner, against 2.44 ns for three clkbuf_16 stages.
set repeat_distance [expr {round(1900 * $dbu)}]
set head_reach [expr {round(500 * $dbu)}]
set head_length [expr {round(1000 * $dbu)}]
set head_pitch [expr {round(10 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tap_pitch [expr {round(150 * $dbu)}]
set cluster_size [expr {round(400 * $dbu)}]
set group_size [expr {round(120 * $dbu)}]
set tap_limit 24
set point_limit 24
set driver_limit 6
set gate_heads 6
set all_taps {}
set local_limit 8
set gate_group_size [expr {round(60 * $dbu)}]

# LOCAL GATES AT THEIR SINKS
# A local gate on a region net drives at most local_limit flops itself, in a square of gate_group_size, with a copy
# of the gate for each further group; every copy shares the gate's clock, enable and test pins and stands in the
# middle of its flops. Its flops are then one stage below the point, as a tap's flops are. In run L a gate drove taps
# through clkbuf_16 heads, three stages below the point, and such gates held every one of the tree's latest sinks at
# ss. An sdlclkp_4 on 8 flops within 60 um gives about 0.13 ns of slew at the typical corner against sign-off's
# 0.15 ns for clock pins.
set moved_gates 0
set gate_copies 0
foreach gate $gates {
    foreach iterm [input_iterms [[$gate findITerm GCLK] getNet]] {
        set inst [$iterm getInst]
        if {![is_clock_gate $inst]} {
            continue
        }
        set sinks [input_iterms [[$inst findITerm GCLK] getNet]]
        if {![llength $sinks]} {
            continue
        }
        incr moved_gates
        set groups [compact_groups $sinks $gate_group_size $local_limit]
        $inst setLocation {*}[centre [lindex $groups 0]]
        set part 1
        foreach group [lrange $groups 1 end] {
            set name "[$inst getName]_part$part"
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            $copy setPlacementStatus PLACED
            $copy setLocation {*}[centre $group]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set output [odb::dbNet_create $block ${name}_out]
            $output setSigType CLOCK
            [$copy findITerm GCLK] connect $output
            move_sinks $group $output
            incr gate_copies
            incr part
        }
    }
}
puts "local gates moved to their sinks: $moved_gates, copies added: $gate_copies"


# SRAM ARRAY
# The array's west edge and the centre lines of the channels under the four bands.
set array_left [$core xMax]
set band_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        set array_left [expr {min($array_left, [$box xMin])}]
        lappend band_boxes [list [$box yMin] [$box yMax]]
    }
}
set band_boxes [lsort -unique -integer -index 0 $band_boxes]
set channel_centres {}
set below [$core yMin]
foreach band $band_boxes {
    lappend channel_centres [expr {($below + [lindex $band 0]) / 2}]
    set below [lindex $band 1]
}

# Revision B: the gap between the SRAM columns, the column of bar b's trunk 20 um apart from the next bar's about the
# gap's centre line, and the head columns from the first gate on.
if {$revision_b} {
    set array_gap_left $array_left
    set array_gap_right [$core xMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set box [$inst getBBox]
            if {[$box xMin] == $array_left} {
                set array_gap_left [expr {max($array_gap_left, [$box xMax])}]
            } else {
                set array_gap_right [expr {min($array_gap_right, [$box xMin])}]
            }
        }
    }
    set gap_column [expr {($array_gap_left + $array_gap_right) / 2}]
    set bar_column_pitch [expr {round(20 * $dbu)}]
    lassign [[lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] 0] getLocation] bank_x bank_y
    set head_base [expr {$bank_x + round(15 * $dbu)}]
    set head_count 0
    set corner_margin [expr {round(100 * $dbu)}]
    set other_size [expr {round(150 * $dbu)}]
}

# Each regional gate drives, through heads beside it, a trunk to each point of its logic, and for a bar a trunk to
# each point of the spine along the gap's centre line through its band, which serves both SRAMs and the bar's logic.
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
        # Points every tap_pitch along the gap's centre line from the band's channel up, each at the end of its own
        # trunk: repeaters along a spine with taps on them came 1.7 ns later at its far end.
        set boxes [lmap sram $srams {$sram getBBox}]
        set gap_left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMax}]]
        set gap_right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMin}]]
        set band_top [[lindex $boxes 0] yMax]
        set band_bottom [$core yMin]
        foreach band $band_boxes {
            if {[lindex $band 1] < [[lindex $boxes 0] yMin]} {
                set band_bottom [expr {max($band_bottom, [lindex $band 1])}]
            }
        }
        # Sinks under an SRAM column, such as the read capture gates below the dout0 pins, get points of their
        # own. Served from the spine, bar 2's west capture gate stood 626 um back from its point at the end of a
        # trunk that had run past it, and its flops were the latest sinks of run L at ss (3.895 ns).
        set spine_x [expr {($gap_left + $gap_right) / 2}]
        set spine_sinks {}
        set logic_sinks {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] ok x y
            if {$x >= $gap_left - round(50 * $dbu) && $x <= $gap_right + round(50 * $dbu)} {
                lappend spine_sinks $iterm
            } else {
                lappend logic_sinks $iterm
            }
        }
        set points {}
        for {set y [expr {$band_bottom + $tap_pitch / 2}]} {$y < $band_top} {incr y $tap_pitch} {
            lappend points [list $spine_x $y]
        }
        if {$revision_b} {
            regexp {([0-9]+)$} $region_name -> bar
            set branch [list [expr {$gap_column + round(($bar - 1.5) * $bar_column_pitch)}] [lindex $channel_centres $bar]]
            # The read capture gates under an SRAM column hang 300 to 850 um from the branch, so their points are
            # made small, a driver each: on 400 um squares they were the latest sinks of the tree (3.57 ns at ss,
            # estimated at the tree stage, against 3.29 ns for release 1.1).
            set other_points [expr {[llength $logic_sinks] ? [cluster_points $logic_sinks $other_size] : {}}]
            set taps [bar_trunk spine_$region_name $region $start [concat $spine_sinks $logic_sinks] $points $other_points $branch]
            puts "$region_name: [llength $logic_sinks] sinks on [llength $other_points] points off the spine, from the branch at [lmap value $branch {expr {$value / double($dbu)}}] um"
            set logic_sinks {}
        } else {
            set taps [point_trunks spine_$region_name $region $start $spine_sinks $points]
        }
        lappend all_taps {*}$taps
        puts "$region_name: [llength $srams] SRAMs, spine at x [expr {$spine_x / double($dbu)}] um, [llength $spine_sinks] sinks on [llength $taps] spine taps"
    }

    if {[llength $logic_sinks]} {
        set start_logic [list [lindex $start 0] [expr {[lindex $start 1] + $row_height}]]
        set points [cluster_points $logic_sinks $cluster_size]
        # A gate with more heads than gate_heads drives them through a clkbuf_16 beside it: the estimator's gate on
        # 18 heads took 0.67 ns at the slow corner and gave them 0.48 ns of slew.
        set driver $region
        if {[llength $points] > $gate_heads} {
            set driver [output_net [clock_buffer ${region_name}_heads $trunk_buffer {*}$start $region]]
            lappend trunk_nets $driver
        }
        set taps [point_trunks trunk_$region_name $driver $start_logic $logic_sinks $points]
        lappend all_taps {*}$taps
        puts "$region_name: [llength $logic_sinks] sinks, [llength $points] trunks, [llength $taps] taps"
    }
}

# UNGATED
# The ungated flops lie all over the west region and, for the register file, encoder and line writer, in the gap. A head beside the root keeps the root's load small.
set head_x [expr {[$core xMin] + round(20 * $dbu)}]
set head [clock_buffer trunk_line_head $trunk_buffer $head_x $pin_y $root_net]
lappend trunk_nets [output_net $head]
set points [cluster_points $ungated $cluster_size]
set taps [point_trunks trunk_line [output_net $head] [list $head_x [expr {$pin_y + $row_height}]] $ungated $points]
lappend all_taps {*}$taps
puts "ungated: [llength $ungated] sinks on [llength $points] trunks, [llength $taps] taps"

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

# TRUNK LIST (revision B)
# The nets that carry the rule, for the later stages and the final check; the cells on them stay where they are.
if {$revision_b} {
    # Roles: root (the pin's buffer), head (beside its gate, its input on the gate's net) and stage (every later
    # repeater and the spine's drivers, their input on a trunk net).
    set handle [open $build/trunk_nets.txt w]
    foreach net $trunk_nets {
        set driver [[$net getFirstOutput] getInst]
        set role stage
        if {$driver eq $root} {
            set role root
        } elseif {[lsearch -exact $trunk_nets [[$driver findITerm A] getNet]] < 0} {
            set role head
        }
        puts $handle "[$net getName] $role"
        foreach iterm [$net getITerms] {
            [$iterm getInst] setPlacementStatus FIRM
        }
    }
    close $handle
    puts "trunk nets with the rule: [llength $trunk_nets]"
}

write_db $build/4_trunk.odb
