source flow/setup.tcl

read_db $build/3_stitch.odb
read_flow_constraints
source flow/layer_rc.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {*probe* *lpflow* *clkdlybuf* *dlymetal* sky130_fd_sc_hd__and2_0}

# TIE CELLS
# Synthesis leaves one tie cell for every constant of a module, so an SRAM's tied port-1 pins on three edges shared a
# net that crossed the macro. Each tied pin gets a tie cell beside it.
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO

# FANOUT TREES
# The buffering before placement strung the resets and scan_en into chains up to 55 buffers deep, and repair on a
# net of thousands of pins takes hours. Those chains are taken out, and each such net gets a tree by location.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set max_fanout 24

proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

proc buffers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            lappend found $inst {*}[buffers_below [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_buffer $inst]} {
            incr count [sink_count [[$inst findITerm X] getNet]]
        } else {
            incr count
        }
    }
    return $count
}

# Each buffer's loads move to its input net before it goes.
proc remove_chain {buffers} {
    foreach buffer $buffers {
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}

# Loads are grouped bottom up: columns by x, then runs of max_fanout by y, one buffer at each group's centre.
proc build_tree {block net master max_fanout} {
    set level 0
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list $x $y $iterm]
            }
        }
        if {[llength $loads] <= $max_fanout} {
            return $level
        }
        set columns [expr {int(ceil(sqrt(double([llength $loads]) / $max_fanout)))}]
        set loads [lsort -integer -index 0 $loads]
        set per_column [expr {int(ceil(double([llength $loads]) / $columns))}]

        # A column also ends at a gap in x wider than 200 um, so that no group spans the SRAM array.
        set column_list {}
        set column {}
        set last_x ""
        foreach load $loads {
            set x [lindex $load 0]
            if {[llength $column] == $per_column || ($last_x ne "" && $x - $last_x > 200 * $::dbu)} {
                lappend column_list $column
                set column {}
            }
            lappend column $load
            set last_x $x
        }
        lappend column_list $column

        set index 0
        foreach column $column_list {
            set column [lsort -integer -index 1 $column]
            for {set start 0} {$start < [llength $column]} {incr start $max_fanout} {
                set group [lrange $column $start [expr {$start + $max_fanout - 1}]]
                set sum_x 0
                set sum_y 0
                foreach load $group {
                    incr sum_x [lindex $load 0]
                    incr sum_y [lindex $load 1]
                }
                set name "tree_[regsub -all {[^A-Za-z0-9]+} [$net getName] _]_${level}_[incr index]"
                set buffer [odb::dbInst_create $block $master $name]
                $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
                $buffer setPlacementStatus PLACED
                # The written netlist needs a net name apart from the buffer's.
                set branch [odb::dbNet_create $block ${name}_out]
                [$buffer findITerm X] connect $branch
                foreach load $group {
                    set iterm [lindex $load 2]
                    $iterm disconnect
                    $iterm connect $branch
                }
                [$buffer findITerm A] connect $net
            }
        }
        incr level
    }
}

# Sources are nets driven by a port or by logic, never by a buffer, tie, clock port or clock gate.
set sources {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [string match clk_* [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" && ![llength [$net getBTerms]]} {
        continue
    }
    if {$driver ne "NULL" && ([is_buffer [$driver getInst]] || [regexp {conb|sdlclkp} [[[$driver getInst] getMaster] getName]])} {
        continue
    }
    if {[sink_count $net] >= 200} {
        lappend sources $net
    }
}
foreach net $sources {
    set chain [buffers_below $net]
    remove_chain $chain
    set levels [build_tree $block $net $tree_buffer $max_fanout]
    puts "fanout tree for [$net getName]: [sink_count $net] sinks, $levels levels, [llength $chain] buffers removed"
}
global_connect

# CLOCK PLAN PLACEMENT
# Region constraints in timing-driven global placement diverged (GPL-0307), so the cells that the clock trunk plan
# fixes are moved here, after global placement, and legalized with the rest.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

proc pin_centre {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Head-port flops go to the gap's east side, level with their pins, and any buffer to the east strip beside the pin,
# so that each output net runs straight along its band's channel.
set strip_x [expr {[$core xMax] - round(12 * $dbu)}]
set gap_right [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
        set gap_right [expr {min($gap_right, [[$inst getBBox] xMin] - round(5 * $dbu))}]
    }
}
set head_flops {}
foreach term [$block getBTerms] {
    if {![string match head* [$term getName]]} {
        continue
    }
    lassign [pin_centre $term] x y
    set driver [[$term getNet] getFirstOutput]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        [$driver getInst] setLocation [expr {$strip_x - [[[$driver getInst] getMaster] getWidth]}] $y
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![regexp {__s?df} [[[$driver getInst] getMaster] getName]]} {
        error "port [$term getName] is not driven by a flop"
    }
    [$driver getInst] setLocation [expr {$gap_right - [[[$driver getInst] getMaster] getWidth]}] $y
    lappend head_flops [$driver getInst]
}
puts "head-port flops moved to the gap's east side: [llength $head_flops]"

# Each SRAM's read data is captured by flops at its dout0 pins, in the channel under the macro, so that the pins
# drive no more than their Liberty's 27.56 fF; held in the gap, 100 um to 530 um away, each pin's net took a chain
# of three or four repair buffers along the channel.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set capture 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set below [expr {[[$inst getBBox] yMin] - round(2 * $dbu) - 2 * $row_height}]
    foreach iterm [$inst getITerms] {
        if {![string match dout0* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] ok pin_x pin_y
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {[$load isInputSignal] && [regexp {__s?df} [[$flop getMaster] getName]]} {
                $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $below
                incr capture
            }
        }
    }
}
puts "read capture flops moved under their dout0 pins: $capture"

# Regional gates form a bank beside the clk_line pin, the clock control that drives their enables next to it.
lassign [pin_centre [$block findBTerm clk_line]] pin_x pin_y
set bank_x [expr {[$core xMin] + round(30 * $dbu)}]
set bank_y [expr {max($pin_y, [$core yMin] + round(20 * $dbu))}]
set regional_gates {}
foreach inst [$block getInsts] {
    if {[regexp {^u_gate_(est|bar[0-9])\.} [$inst getName]] && [string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend regional_gates $inst
    }
}
if {[llength $regional_gates] != 5} {
    error "expected 5 regional gates, found [llength $regional_gates]"
}
set step [expr {round(10 * $dbu)}]
set index 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $regional_gates] {
    $gate setLocation $bank_x [expr {$bank_y + $index * $step}]
    incr index
}
set control_x [expr {$bank_x + round(60 * $dbu)}]
set control_y [expr {$bank_y + round(20 * $dbu)}]
set control 0
foreach inst [$block getInsts] {
    if {[string match u_clock_control.* [$inst getName]]} {
        $inst setLocation $control_x $control_y
        incr control
    }
}
puts "clock control cells moved beside the gate bank: $control"

# Port buffers come after stitching, which rewires the scan ports.
buffer_ports

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
report_design_area

# DETAILED PLACEMENT
# The band regions served global placement only. Repair buffers belong to no group, and legalization would push
# those on row nets out of the channels.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach gate $regional_gates {
    $gate setPlacementStatus FIRM
}

# SPARE CELLS AND SRAM TOP EDGES (revision B)
if {[info exists ::env(FLOW_REVISION)] && $::env(FLOW_REVISION) eq "b"} {
    source flow/sram_edges.tcl
    source flow/spare_cells.tcl
    detailed_placement
    check_placement -verbose
    global_connect
}

write_db $build/3_place.odb

# TIMING AT THE SLOW CORNER
# Reports use the functional constraints as signed off, with scan_en and scan_mode held at 0 again.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
set timing $reports/place_timing.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay min -group_path_count 3 -digits 3 >> $timing
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_tns -digits 3 >> $timing
set handle [open $timing a]
foreach clock {clk_line clk_cam clk_img clk_ring} {
    set path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -to [get_clocks $clock]]
    set slack [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
    puts $handle [format "worst setup slack to %-9s %s" $clock $slack]
}
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
with_output_to_variable area { report_design_area }
set handle [open $reports/place_area.txt w]
puts $handle $area
close $handle
puts $area
report_worst_slack -max -digits 3
report_tns -digits 3

# PICTURE
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/place.png
