source flow/corners.tcl
source flow/clock_taps.tcl

read_db $build/4_trunk.odb
read_flow_constraints
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {*probe* *lpflow* *clkdlybuf* *dlymetal*}

set block [ord::get_db_block]
set delay_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]

# TREE NETS
# The trunk's flop taps, the other clocks' ports, and the outputs of clock gates with more than 24 sinks. A local gate
# with fewer drives its flops itself, which keeps its flops level with the ungated ones of its region.
set gate_fanout 24
set root_net [clock_root_net]
set regional_gates {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
        lappend regional_gates [$iterm getInst]
    }
}
set taps {}
set tree_nets {}
foreach inst [$block getInsts] {
    if {[regexp {^(spine|region)_.*_tap[0-9]+_(flops|gates)$} [$inst getName] -> source kind]} {
        lappend taps $inst
        if {$kind eq "flops"} {
            lappend tree_nets [[output_net $inst] getName]
        }
    } elseif {[is_clock_gate $inst] && [lsearch -exact $regional_gates $inst] < 0} {
        set net [[$inst findITerm GCLK] getNet]
        if {[llength [$net getITerms]] > $gate_fanout + 1} {
            lappend tree_nets [$net getName]
        }
    }
}
foreach port {clk_cam clk_img clk_ring} {
    lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
puts "trees below [llength $taps] taps, [llength $tree_nets] nets in all"

# TREES
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 80 \
    -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TAP DELAYS
# The tree builder balances each tap on its own, so each group (a flop tap, or a local clock gate on a gate tap) gets
# delay buffers ahead of its clock input until the mean arrival at its sinks is within one stage of the latest.
# Each round adds one clkbuf_2 for every whole stage missing, so that no group passes the latest.
set stage_delay 0.25
set groups {}
foreach tap $taps {
    if {[string match *_flops [$tap getName]]} {
        lappend groups [list [$tap findITerm A] [clock_sinks [output_net $tap]]]
        continue
    }
    foreach iterm [[output_net $tap] getITerms] {
        if {[$iterm isInputSignal]} {
            set sinks [clock_sinks [[[$iterm getInst] findITerm GCLK] getNet]]
            if {[llength $sinks]} {
                lappend groups [list $iterm $sinks]
            }
        }
    }
}
for {set round 0} {$round < 20} {incr round} {
    set means {}
    foreach group $groups {
        lappend means [mean_latency [lindex $group 1]]
    }
    set latest [tcl::mathfunc::max {*}$means]
    if {$round == 0} {
        set handle [open $reports/cts_groups.txt w]
        foreach group $groups mean $means {
            lassign $group input sinks
            puts $handle [format "%-60s %5d sinks  mean %.3f  %s" [pin_name $input] [llength $sinks] $mean [spread [lmap iterm $sinks {latency $iterm}]]]
        }
        close $handle
    }
    set added 0
    foreach group $groups mean $means {
        for {set stage 1} {$stage * $stage_delay <= $latest - $mean} {incr stage} {
            delay_input [lindex $group 0] $delay_buffer
            incr added
        }
    }
    puts "tap delay round $round: latest mean [format %.3f $latest] ns, $added delay buffers added"
    if {!$added} {
        break
    }
    estimate_parasitics -placement
}

set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

clock_report $reports/cts_clock_before_repair.txt

# REPAIR
# The SDC, read again with the tree built, gives the port budgets their reference pins.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/4_cts.odb

# REPORTS
# Functional timing as signed off, with scan_en and scan_mode held at 0 again.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
clock_report $reports/cts_clock.txt
set timing $reports/cts_timing.txt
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

# Each regional gate's enable, at the gate's own clock pin
set enables {}
foreach gate $regional_gates {
    lappend enables [get_pins [$gate getName]/GATE]
}
set gates $reports/cts_gate_enables.txt
report_checks -path_delay max -to $enables -group_path_count 5 -endpoint_path_count 1 -digits 3 > $gates
report_checks -path_delay min -to $enables -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $gates
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/cts.png
