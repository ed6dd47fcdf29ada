source flow/setup.tcl
source flow/scan_domains.tcl

read_db $build/2_pdn.odb
read_flow_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set synchronizers [synchronizer_paths $build/sync_instances.txt]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# SWAP
set swapped 0
set kept 0
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> flop]} {
        continue
    }
    if {[in_synchronizer $inst $synchronizers]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$scan_master eq "NULL"} {
        error "no scan twin for [$master getName] ([$inst getName])"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
global_connect

# Every clock gate opens in shift, so its test pin must be on scan_en.
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SCE] getNet]
        if {$net ne $scan_enable} {
            error "clock gate [$inst getName] has SCE on [expr {$net eq "NULL" ? "nothing" : [$net getName]}], not scan_en"
        }
    }
}

# CHAIN PLAN
# Until placement gives the order, each clock's chains follow instance names, which keeps a unit's flops together.
set domains [scan_flops_by_clock $block $scan_chain_clocks]
set by_name [dict create]
dict for {clock flops} $domains {
    dict set by_name $clock [lsort -index 3 -command {apply {{a b} {
        string compare [$a getName] [$b getName]
    }}} $flops]
}
set chains [stitch_chains $block $scan_chain_clocks $by_name]
puts "removed [remove_dead_cells $block] ties left without a load"

set report [open $reports/scan_plan.txt w]
puts $report "scan flops $swapped, synchronizer flops left out $kept"
puts $report [format "%-10s %8s %7s %16s" clock flops chains flops_per_chain]
dict for {clock flops} $domains {
    set count [llength [lsearch -all $scan_chain_clocks $clock]]
    puts $report [format "%-10s %8d %7d %16d" $clock [llength $flops] $count [expr {([llength $flops] + $count - 1) / $count}]]
}
close $report
puts [exec cat $reports/scan_plan.txt]

write_db $build/2_scan.odb
