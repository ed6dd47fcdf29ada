source flow/corners.tcl
source flow/clock_taps.tcl

set_thread_count 14

# The ECO runs twice: on the routed database with its extraction, then on the first ECO's result with a new
# extraction, for what the first round's own changes left.
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build/5_route.odb"}]
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$build/5_route"}]
if {![info exists ::env(ECO_OUTPUT)]} {
    set ::env(ECO_OUTPUT) 5_eco
}
set eco_name $::env(ECO_OUTPUT)

# Revision B: the trunk's list goes from round to round, and a trunk stage split here joins it with the rule.
set revision_b [expr {[info exists ::env(FLOW_REVISION)] && $::env(FLOW_REVISION) eq "b"}]
if {$revision_b} {
    set trunk_input [expr {[file rootname [file tail $input]] eq "5_route" ? "$build/trunk_nets.txt" : "[file rootname $input]_trunk_nets.txt"}]
    set trunk_lines [split [string trim [read [open $trunk_input]]] "\n"]
}

read_db $input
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
read_spef -corner slow ${spef}_max.spef
read_spef -corner fast ${spef}_min.spef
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
# Cells are known by name: the database gives a new cell the handle of one destroyed before it, and the clock
# balance destroys delay cells. A new delay cell taken for that old one stayed locked, over a tap cell.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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

# CLOCK BALANCE
# The tree stage pads on placement estimates, and the routed tree differs by region: in run H bar 3's taps came
# 0.3 ns earlier than estimated and the skew at ss was 0.827 ns. Here the extraction sets the pads, on nets that
# stay local: a trunk head's input net joins it to its gate or to the heads beside it, a group's delay cells stand
# beside the group, and a leaf's net spans only its flops. A late point or group loses delay cells, an early point
# gains them at its trunk head and an early leaf gets a buffer; a trunk net itself is never changed, since that
# puts it back to the router.
set balance_limit 3.70
set balance_window 0.55
set balance_stage 0.18
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set regional_gates {}
foreach iterm [[clock_root_net] getITerms] {
    if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
        lappend regional_gates [$iterm getInst]
    }
}

proc clock_input {inst} {
    set input [$inst findITerm A]
    return [expr {$input eq "NULL" ? [$inst findITerm CLK] : $input}]
}

# The trunk head above a clock input, or NULL outside the clk_line trunks.
proc point_head {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && ![regexp {^(spine|trunk)_.*_[0-9]+_0(_part[0-9]+)?$} [[$driver getInst] getName]]} {
        set input [clock_input [$driver getInst]]
        if {$input eq "NULL"} {
            return NULL
        }
        set driver [[$input getNet] getFirstOutput]
    }
    return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# Delay cells ahead of a clock input, the nearest first.
proc delay_chain {input} {
    set cells {}
    while {1} {
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL" || ![regexp {_delay[0-9]+$} [[$driver getInst] getName]]} {
            return $cells
        }
        lappend cells [$driver getInst]
        set input [[$driver getInst] findITerm A]
    }
}

proc remove_delay {delay} {
    set input_net [[$delay findITerm A] getNet]
    set output_net [[$delay findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    # A cell added later under this name is a new cell.
    dict unset ::before [$delay getName]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output_net
}

set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spine|trunk)_.*_tap[0-9]+_[0-9]+$} [$inst getName]]} {
        set sinks [clock_sinks [output_net $inst]]
    } elseif {[is_clock_gate $inst] && [lsearch -exact $regional_gates $inst] < 0} {
        set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
        continue
    }
    set input [clock_input $inst]
    set head [point_head $input]
    if {$head ne "NULL" && [llength $sinks]} {
        lappend groups [list $input $head $sinks]
    }
}
set all_sinks [clock_sinks [clock_root_net]]

proc sink_range {sinks} {
    set values [lmap iterm $sinks {latency $iterm}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Ranges of each group and of each point, after the last change.
proc measure {} {
    global groups group_range point_range
    set group_range {}
    set point_range [dict create]
    foreach group $groups {
        lassign $group input head sinks
        set range [sink_range $sinks]
        lappend group_range $range
        if {[dict exists $point_range $head]} {
            lassign [dict get $point_range $head] low high
            set range [list [expr {min($low, [lindex $range 0])}] [expr {max($high, [lindex $range 1])}]]
        }
        dict set point_range $head $range
    }
}

set pads_added 0
set pads_removed 0
lassign [sink_range $all_sinks] early late
puts [format "clock balance: clk_line sinks %.3f to %.3f ns at ss before" $early $late]

# Late points and groups first, down to the limit.
measure
dict for {head range} $point_range {
    set over [expr {[lindex $range 1] - $balance_limit}]
    set chain [delay_chain [$head findITerm A]]
    for {set count 0} {$count < [llength $chain] && $count * $balance_stage < $over} {incr count} {
        remove_delay [lindex $chain $count]
        incr pads_removed
    }
}
measure
foreach group $groups range $group_range {
    set over [expr {[lindex $range 1] - $balance_limit}]
    set chain [delay_chain [lindex $group 0]]
    for {set count 0} {$count < [llength $chain] - 1 && $count * $balance_stage < $over} {incr count} {
        remove_delay [lindex $chain $count]
        incr pads_removed
    }
}

# A leaf buffer of the first round whose sinks came out over the limit goes again.
foreach inst [$block getInsts] {
    if {![regexp {_pad[0-9]+$} [$inst getName]]} {
        continue
    }
    set sinks [clock_sinks [output_net $inst]]
    if {[llength $sinks] && [lindex [sink_range $sinks] 1] > $balance_limit} {
        remove_delay $inst
        incr pads_removed
    }
}

# Then early points up to the window below the latest sink, none past it, by delay cells at their heads.
for {set round 0} {$round < 2} {incr round} {
    lassign [sink_range $all_sinks] early late
    set floor [expr {$late - $balance_window}]
    measure
    dict for {head range} $point_range {
        lassign $range low high
        set count [expr {min(int(ceil(($floor - $low) / $balance_stage)), int(floor(($late - $high) / $balance_stage)))}]
        for {set stage 0} {$stage < $count} {incr stage} {
            delay_input [$head findITerm A] $delay_master
            incr pads_added
        }
    }
}

# Then early leaves, one cell a round: a clkbuf_16 between a leaf driver and its sinks, so that only the leaf's own
# net changes. It drives the leaf's flops as a tap does: clkbuf_4 there gave 451 clock pins over sign-off's 150 ps
# at tt, up to 353 ps (run I). A leaf driver is a tap, a local gate or a head whose net holds only register and macro clock pins.
# In run H the estimator entries behind local gates with heads spread over 0.48 ns within one gate, with neither
# the gate nor its taps on a delay cell.
set leaf_pad [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
proc leaf_nets {} {
    set leaves {}
    foreach net [clock_nets [clock_root_net]] {
        set sinks {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[is_clock_gate [$iterm getInst]] || [regexp {__(clk)?(buf|inv)_[0-9]+$} $master]} {
                set leaf 0
                break
            }
            lappend sinks $iterm
        }
        if {$leaf && [llength $sinks] && [$net getFirstOutput] ne "NULL"} {
            lappend leaves [list $net $sinks]
        }
    }
    return $leaves
}
set leaf_count 0
for {set round 0} {$round < 4} {incr round} {
    lassign [sink_range $all_sinks] early late
    set floor [expr {$late - $balance_window}]
    set added 0
    foreach leaf [leaf_nets] {
        lassign $leaf net sinks
        lassign [sink_range $sinks] low high
        if {$low >= $floor || $high + $balance_stage > $late} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set count 0
        while {[$block findInst "[$driver getName]_pad$count"] ne "NULL"} {
            incr count
        }
        set pad [clock_buffer "[$driver getName]_pad$count" $leaf_pad $x $y $net]
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect [output_net $pad]
        }
        incr added
    }
    incr leaf_count $added
    if {!$added} {
        break
    }
}
set pads_added [expr {$pads_added + $leaf_count}]
lassign [sink_range $all_sinks] early late
puts [format "clock balance: %d delay cells added, %d removed, clk_line sinks %.3f to %.3f ns at ss after" \
    $pads_added $pads_removed $early $late]

# SLEW ON ROUTED DETOURS
# The resizer checks slew on its own wire estimate, which knows nothing of a route that the router took round a
# congested channel end. In run F, net7481 had 0.39 pF of wire for 450 um between its pins and gave its flop 1.39 ns
# of slew at ss in the extraction, and repair_design found nothing to do. Each signal net with a pin over the limit
# in the extraction therefore gets a buffer half way between its driver and the middle of its loads, which then
# hang on the buffer, and both halves are routed again. The limit here is 5% under the SDC's, since sign-off
# extracts again: in run P a net under the limit in the flow's extraction came to 0.753 ns in sign-off's. A trunk
# stage is split the same way, by a clkbuf_16: in run R the stage from bar 2's row 1 capture point's second inverter
# ran 3,020 um over band 2 and back for 1,516 um between its pins (0.67 pF, 0.93 ns of slew at ss). Other clock nets
# stay as routed.
set_max_transition 0.71 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set_max_transition 0.75 [current_design]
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
    if {![dict exists $clock_network $net] || [regexp {^(spine|trunk)_.*_[0-9]+(_part[0-9]+)?$} [[$driver getInst] getName]]} {
        dict set split_nets $net $driver
    }
}
# A trunk stage gets one clkbuf_16 half way between its driver and the middle of its input pins, which then hang on
# it. A chain of them along a trunk, one every split_span, took bar 2's row 1 capture point from 3.47 to 4.27 ns at ss.
# On a signal net, loads within split_reach of the driver stay on it, and the others hang on a chain of buffers at
# most split_span apart along the line to their middle. Antenna diodes count for neither and go with the load nearest
# to them. In run S, net8427 drove a clkinv_1 65 um from its driver and another 852 um west along channel 1. Its 12
# diodes stood beside the near one, so both rounds' split buffers, placed half way to the middle of every input pin,
# stood within 75 um of the driver, and the far half still ran 783 um to 0.764 ns at ss in sign-off's extraction.
# The diodes are kept: with the split nets' 72 diodes removed, the antenna repair after routing stopped on signal 11
# in setDiodeLoc, with 2,361 diodes left in the block and names up to ANTENNA_2433.
# A split buffer is a buf_16, because its place often lies on an SRAM and legalization puts it back in the channel
# beside the driver. In the layout of commit 597ff61, net2472's buf_8 stood 100 um from its clkbuf_16
# driver and drove the far loads, 540 and 770 um away on either side of band 1's west SRAM, at 0.96 ns at ss.
set split_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set trunk_split_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set split_reach 150000
set split_span 300000
set split_count 0
set split_buffers 0
proc middle {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
dict for {net driver} $split_nets {
    set inputs {}
    set loads {}
    set diodes {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lappend inputs $iterm
        if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
            lappend diodes $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y

    if {[dict exists $clock_network $net]} {
        lassign [middle $inputs] x y
        set name "[[$driver getInst] getName]_split"
        while {[$block findInst $name] ne "NULL"} {
            append name _split
        }
        set buffer [clock_buffer $name $trunk_split_buffer [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}] $net]
        foreach iterm $inputs {
            $iterm disconnect
            $iterm connect [output_net $buffer]
        }
        if {$revision_b && [$net getNonDefaultRule] ne "NULL"} {
            [output_net $buffer] setNonDefaultRule [$net getNonDefaultRule]
            lappend trunk_lines "[[output_net $buffer] getName] stage"
        }
        incr split_buffers
        incr split_count
        continue
    }

    set near {}
    set far {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $split_reach} {
            lappend near $iterm
        } else {
            lappend far $iterm
        }
    }
    if {![llength $far]} {
        set far $near
    }
    lassign [middle $far] far_x far_y
    set length [expr {abs($far_x - $driver_x) + abs($far_y - $driver_y)}]
    set stages [expr {max(1, int(ceil(double($length) / $split_span)) - 1)}]
    set input $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        # The second round counts on from the first round's names.
        set index $split_buffers
        while {[$block findInst slew_split_$index] ne "NULL"} {
            incr index
        }
        set name slew_split_$index
        set buffer [odb::dbInst_create $block $split_buffer $name]
        $buffer setLocation [expr {$driver_x + ($far_x - $driver_x) * $stage / ($stages + 1)}] \
            [expr {$driver_y + ($far_y - $driver_y) * $stage / ($stages + 1)}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $output
        incr split_buffers
        set input $output
    }
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $input
    }
    foreach diode $diodes {
        lassign [$diode getAvgXY] ok diode_x diode_y
        set nearest ""
        set best 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] ok x y
            set distance [expr {abs($x - $diode_x) + abs($y - $diode_y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $iterm
                set best $distance
            }
        }
        if {[$nearest getNet] ne [$diode getNet]} {
            $diode disconnect
            $diode connect [$nearest getNet]
        }
    }
    incr split_count
}
puts "nets split for slew in the extraction: $split_count, with $split_buffers buffers"

# The nets that the repair changes have no parasitics (EST-0027), so it sized new buffers for no wire: run H's ECO
# drove 222 um with a clkbuf_1 (wire9306), 0.89 ns of slew at ss. Its new buffers therefore start at buf_4; hold
# buffers stand beside their loads and keep the small sizes.
set small_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
set_dont_use $small_buffers
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 5 -setup_margin 0.05
unset_dont_use $small_buffers

# USEFUL SKEW
# A setup path that the repair leaves failing gets delay cells in front of its capturing flop's clock pin, as far as
# the paths from that flop allow and never past balance_limit. In run Q the register read from the register file to
# the estimator kept -0.227 ns after both rounds: its launch and capture clocks part at the root, so the 5% derates
# take about 0.3 ns from it, and its capture clock came 0.10 ns before its launch clock at ss.
set useful_added 0
set useful_flops 0
# The paths are read first: a later query frees them.
set failing {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    lappend failing [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
foreach item $failing {
    lassign $item end slack
    if {![regexp {/D$} $end]} {
        continue
    }
    set cell [get_cells -of_objects [get_pins $end]]
    set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
    set output_slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value]} {
            set output_slack [expr {min($output_slack, $value)}]
        }
    }
    set count [expr {min(int(ceil((0.05 - $slack) / $balance_stage)), \
        int(floor(($balance_limit - [latency $clock_pin]) / $balance_stage)), \
        int(floor(($output_slack - 0.05) / $balance_stage)))}]
    for {set stage 0} {$stage < $count} {incr stage} {
        delay_input $clock_pin $delay_master
        incr useful_added
    }
    if {$count > 0} {
        incr useful_flops
    }
}
puts "useful skew: $useful_added delay cells at $useful_flops capturing flops"
# The flow times only the slow and fast corners, and sign-off's typical corner missed hold by more than the fast one
# (run E: -0.078 ns at tt, -0.066 ns at ff), so hold is repaired with 0.12 ns to spare.
repair_timing -hold -hold_margin 0.12

# A new hold cell stands beside its loads, so that the long wire stays with the stronger driver before it. The
# repair times a new net without wire (EST-0027) and placed one of the second round's delay cells 227 um from its
# load, which came to 0.905 ns of slew at ss in sign-off's extraction (clean build at 3c16d4f).
set hold_reach 100000
set hold_moved 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![regexp {^hold[0-9]+$} [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set loads {}
    set farthest 0
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            lassign [$iterm getAvgXY] ok load_x load_y
            set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
        }
    }
    if {$farthest > $hold_reach} {
        lassign [middle $loads] load_x load_y
        $inst setLocation $load_x $load_y
        incr hold_moved
    }
}
puts "hold cells moved beside their loads: $hold_moved"

# The reset nets were kept from the repair only; the antenna repair may put a diode on them.
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}

# Flops keep their size. A flop resized and legalized among routed neighbours twice left its RESET_B without an
# access point, which stops the router (DRT-1231); as dont-touch cells they stopped the repair instead (RSZ-3006).
set restored 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        continue
    }
    set master [lindex [dict get $before [$inst getName]] 0]
    if {[regexp {__s?df} $master] && $master ne [[$inst getMaster] getName]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
    }
}
puts "flops restored to their routed size: $restored"

set resized 0
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        continue
    }
    if {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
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
check_placement -verbose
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
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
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
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
}
puts "eco: $added cells added, $resized resized, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_iterations 5 -allow_congestion -congestion_report_file $reports/congestion_$eco_name.rpt

# DETAILED ROUTE
# The router runs in processes of its own (flow/eco_route.tcl) on the database written here. A run that stops on a
# pin without an access point (DRT-1231) moves that cell and exits with status 3, and the next run starts from the
# database it wrote: a second routing run in the same session went on from the first run's state and added about
# 9,000 violations a pass.
write_db $build/${eco_name}_work.odb
if {$revision_b} {
    set handle [open $build/${eco_name}_trunk_nets.txt w]
    puts $handle [join $trunk_lines "\n"]
    close $handle
}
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
