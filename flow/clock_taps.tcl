proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # A net may not share its name with a cell in the written netlist.
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [output_iterm $inst] connect $output
    return $inst
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc output_net {inst} {
    return [[output_iterm $inst] getNet]
}

# A delay buffer ahead of a clock input, beside its cell.
proc delay_input {input master} {
    set inst [$input getInst]
    set net [$input getNet]
    lassign [$inst getLocation] x y
    set count 0
    while {[[ord::get_db_block] findInst "[$inst getName]_delay$count"] ne "NULL"} {
        incr count
    }
    set delay [clock_buffer "[$inst getName]_delay$count" $master $x $y $net]
    $input disconnect
    $input connect [output_net $delay]
    return $delay
}

proc is_clock_gate {inst} {
    return [string match *sdlclkp* [[$inst getMaster] getName]]
}

# Register and macro clock pins below a net, through buffers, inverters and clock gates. Antenna diodes on clock
# nets are no sinks: run H's ECO read one on a trunk net as a sink at 1.918 ns.
proc clock_sinks {net} {
    set sinks {}
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
        } elseif {[regexp {__(clk)?(buf|inv)_[0-9]+$} $master]} {
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm Y]
            }
            lappend sinks {*}[clock_sinks [$output getNet]]
        } elseif {![string match *__diode_* $master]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc latency_at {iterm side} {
    return [get_property [get_pins [pin_name $iterm]] arrival_${side}_rise]
}

proc latency {iterm} {
    return [latency_at $iterm max]
}

proc mean_latency {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [latency $iterm]}]
    }
    return [expr {$sum / max(1, [llength $iterms])}]
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [format "min %.3f max %.3f spread %.3f" $low $high [expr {$high - $low}]]
}

# The net that the root buffer at the clk_line pin drives.
proc clock_root_net {} {
    foreach iterm [[[[ord::get_db_block] findBTerm clk_line] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    error "clk_line drives no root buffer"
}

proc head_port_flops {} {
    set flops {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match head* [$term getName]]} {
            set driver [[$term getNet] getFirstOutput]
            while {[regexp {__(clk)?buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
                set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
            }
            lappend flops [$driver getInst]
        }
    }
    return $flops
}

# Latency of every clk_line register and macro clock pin, late at the slow corner and early at the fast one, and of
# the flops that drive the head ports.
proc clock_report {file} {
    set sinks [clock_sinks [clock_root_net]]
    set head_flops [head_port_flops]
    set handle [open $file w]
    foreach side {max min} corner {"slow, late" "fast, early"} {
        set values {}
        set heads {}
        foreach iterm $sinks {
            set value [latency_at $iterm $side]
            lappend values $value
            if {[lsearch -exact $head_flops [$iterm getInst]] >= 0} {
                lappend heads $value
            }
        }
        puts $handle [format "clk_line %-11s %5d sinks      %s" $corner [llength $values] [spread $values]]
        puts $handle [format "head flops %-11s %3d flops      %s" $corner [llength $heads] [spread $heads]]
    }
    close $handle
    puts [exec cat $file]
}

# Sinks in squares of the given size, each square split by x into parts of at most limit sinks.
proc compact_groups {iterms size limit} {
    set squares [dict create]
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        dict lappend squares "[expr {$x / $size}] [expr {$y / $size}]" $iterm
    }
    set groups {}
    dict for {square members} $squares {
        set sorted [lsort -command compare_x $members]
        set parts [expr {int(ceil(double([llength $sorted]) / $limit))}]
        set part_size [expr {int(ceil(double([llength $sorted]) / $parts))}]
        for {set first 0} {$first < [llength $sorted]} {incr first $part_size} {
            lappend groups [lrange $sorted $first [expr {$first + $part_size - 1}]]
        }
    }
    return $groups
}

proc compare_x {a b} {
    lassign [$a getAvgXY] ok xa ya
    lassign [$b getAvgXY] ok xb yb
    return [expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}]
}
