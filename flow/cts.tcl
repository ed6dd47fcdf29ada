source flow/corners.tcl
source flow/clock_taps.tcl

read_db $build/4_trunk.odb
read_flow_constraints
source flow/layer_rc.tcl
source flow/clock_rc.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {*probe* *lpflow* *clkdlybuf* *dlymetal* sky130_fd_sc_hd__and2_0}

set block [ord::get_db_block]
set delay_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]

# TREE NETS
# The trunk's taps drive their flops themselves, so the tree builder gets the other clocks' ports and any clk_line
# net left with more loads than a tap takes.
set tap_limit 24
set root_net [clock_root_net]
set regional_gates {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
        lappend regional_gates [$iterm getInst]
    }
}
set tree_nets {}
foreach inst [$block getInsts] {
    set output [expr {[is_clock_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm X]}]
    if {[regexp {_tap[0-9_]+$} [$inst getName]] || ([is_clock_gate $inst] && [lsearch -exact $regional_gates $inst] < 0)} {
        if {[llength [[$output getNet] getITerms]] > $tap_limit + 1} {
            lappend tree_nets [[$output getNet] getName]
        }
    }
}
foreach port {clk_cam clk_img clk_ring} {
    lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
puts "[llength $tree_nets] tree nets"

# TREES
# repair_clock_inverters would clone each trunk inverter beside its loads, which undoes the trunk.
set trunk_inverters [get_cells -filter "ref_name == sky130_fd_sc_hd__clkinv_16" {spine_* trunk_*}]
set_dont_touch $trunk_inverters
repair_clock_inverters
unset_dont_touch $trunk_inverters
# Leaves of clkbuf_16 on at most 12 sinks within 60 um keep clk_ring's clock pins under sign-off's 150 ps at the
# typical corner; clkbuf_8 on 20 within 80 um gave 175 ps.
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 60 \
    -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TAP DELAYS
# The head of the point trunk above a clock input, or NULL outside the clk_line trunks.
proc point_head {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && ![regexp {^(spine|trunk)_.*_[0-9]+_0(_part[0-9]+)?$} [[$driver getInst] getName]]} {
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm CLK]
        }
        if {$input eq "NULL"} {
            return NULL
        }
        set driver [[$input getNet] getFirstOutput]
    }
    return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# A group is a tap, or a local gate with its flops. Groups are padded with clkbuf_2 to within pad_window of the
# latest: first a whole point at the head of its trunk, by its latest group, then each group on its own.
set pad_window 0.25
set stage_delay 0.2
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spine|trunk)_.*_tap[0-9]+_[0-9]+$} [$inst getName]]} {
        lappend groups [list [$inst findITerm A] [clock_sinks [output_net $inst]]]
    } elseif {[is_clock_gate $inst] && [lsearch -exact $regional_gates $inst] < 0 && [point_head [$inst findITerm CLK]] ne "NULL"} {
        lappend groups [list [$inst findITerm CLK] [clock_sinks [[$inst findITerm GCLK] getNet]]]
    }
}

set means {}
foreach group $groups {
    lappend means [mean_latency [lindex $group 1]]
}
set target [expr {[tcl::mathfunc::max {*}$means] - $pad_window}]
set point_latest [dict create]
foreach group $groups mean $means {
    set head [point_head [lindex $group 0]]
    if {![dict exists $point_latest $head] || [dict get $point_latest $head] < $mean} {
        dict set point_latest $head $mean
    }
}
set added_total 0
dict for {head latest} $point_latest {
    for {set stage 1} {$stage * $stage_delay <= $target - $latest} {incr stage} {
        delay_input [$head findITerm A] $delay_buffer
        incr added_total
    }
}
puts "point delays: $added_total delay buffers"
estimate_parasitics -placement

for {set round 0} {$round < 20} {incr round} {
    set means {}
    foreach group $groups {
        lappend means [mean_latency [lindex $group 1]]
    }
    set target [expr {[tcl::mathfunc::max {*}$means] - $pad_window}]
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
        for {set stage 1} {$stage * $stage_delay <= $target - $mean} {incr stage} {
            delay_input [lindex $group 0] $delay_buffer
            incr added
        }
    }
    incr added_total $added
    puts "tap delay round $round: target [format %.3f $target] ns, $added delay buffers added"
    if {!$added} {
        break
    }
    estimate_parasitics -placement
}
puts "tap delays: $added_total delay buffers"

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
# Without a margin, repair stops as soon as each endpoint meets, wherever the tree left it.
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Mirroring runs in a process of its own, on the database read back. In the stage's own process its result did not
# repeat: two runs on one input mirrored 26,117 and 26,118 cells (wire6368 FS or S), and every later stage followed
# the difference (setup at global route -0.189 against +0.005 ns). On the database read back it mirrored 26,118
# cells in each of six runs, at 1 and at 8 threads.
write_db $build/4_cts_placed.odb
exec openroad -no_init -exit flow/cts_mirror.tcl >@ stdout 2>@ stderr
