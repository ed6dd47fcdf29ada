proc is_sequential {master} {
    return [regexp {^sky130_fd_sc_hd__s?df} [$master getName]]
}

proc clock_pin {inst} {
    foreach name {CLK CLK_N} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# The clock port behind a register's clock pin, through clock gates, buffers and inverters, with the edge that
# clocks it (rise or fall at the port).
proc clock_domain {inst} {
    set iterm [clock_pin $inst]
    set falling [expr {[[$iterm getMTerm] getName] eq "CLK_N"}]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list none rise]
        }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [list [$term getName] [expr {$falling ? "fall" : "rise"}]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list none rise]
        }
        set cell [[$driver getInst] getMaster]
        set name [$cell getName]
        if {[regexp {sdlclkp|dlclkp} $name]} {
            set iterm [[$driver getInst] findITerm CLK]
        } elseif {[regexp {__(clk)?(buf|inv)} $name]} {
            set iterm [[$driver getInst] findITerm A]
            if {[string match *inv* $name]} {
                set falling [expr {!$falling}]
            }
        } else {
            return [list none rise]
        }
    }
    return [list none rise]
}

# Flops inside the synchronizer modules, by the instance paths that synthesis listed.
proc synchronizer_paths {file} {
    set paths {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 2} {
            lappend paths "[lindex $line 1]."
        }
    }
    close $handle
    if {![llength $paths]} {
        error "no synchronizer instance listed in $file"
    }
    return $paths
}

proc in_synchronizer {inst paths} {
    set name [string map {\\ {}} [$inst getName]]
    foreach path $paths {
        if {[string first $path $name] == 0} {
            return 1
        }
    }
    return 0
}

# Scan flops by clock port: {clock {{edge x y inst} ...}}. Spare flops, tied and kept out of the chains, are not.
proc scan_flops_by_clock {block chain_clocks} {
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {![is_sequential [$inst getMaster]] || [$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [clock_domain $inst] clock edge
        if {[lsearch $chain_clocks $clock] < 0} {
            error "scan flop [$inst getName] is clocked by $clock, which has no chain"
        }
        lassign [$inst getLocation] x y
        dict lappend domains $clock [list $edge $x $y $inst]
    }
    return $domains
}

# Wire the chains of each clock from its flops in the given order: the chains of one clock take equal consecutive
# pieces of the list, scan_in[i] feeds the first SCD and the last Q drives scan_out[i]. Returns one line per chain.
proc stitch_chains {block chain_clocks domains} {
    set lines {}
    dict for {clock ordered} $domains {
        set chains [lsearch -all $chain_clocks $clock]
        set total [llength $ordered]
        set count [llength $chains]
        if {$total < $count} {
            error "$clock has $total scan flops for $count chains"
        }
        for {set index 0} {$index < $count} {incr index} {
            set chain [lindex $chains $index]
            set members [lrange $ordered [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
            if {[llength $members] > 600} {
                error "chain $chain on $clock has [llength $members] flops, over 600"
            }
            # Falling-edge flops go first, or a bit would pass two stages in one shift cycle.
            set members [concat [lsearch -all -inline -index 0 $members fall] [lsearch -all -inline -index 0 $members rise]]

            set scan_in [$block findBTerm "scan_in\[$chain\]"]
            set previous [$scan_in getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
                $scan_in connect $previous
            }
            foreach member $members {
                set inst [lindex $member 3]
                set data [$inst findITerm SCD]
                $data disconnect
                $data connect $previous
                set output [$inst findITerm Q]
                set previous [$output getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                    $output connect $previous
                }
            }
            set scan_out [$block findBTerm "scan_out\[$chain\]"]
            $scan_out disconnect
            $scan_out connect $previous
            lappend lines [format "%-6d %-10s %6d  %s / %s" $chain $clock [llength $members] \
                [[lindex $members 0 3] getName] [[lindex $members end 3] getName]]
        }
    }
    return $lines
}

# Ties and buffers that restitching left without a load. Spare cells have open outputs by design.
proc remove_dead_cells {block} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {__(conb|buf|clkbuf|inv)_} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
                continue
            }
            set loads 0
            set outputs {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    lappend outputs $net
                    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                }
            }
            if {$loads == 0} {
                odb::dbInst_destroy $inst
                foreach net $outputs {
                    odb::dbNet_destroy $net
                }
                incr removed
                set found 1
            }
        }
    }
    return $removed
}
