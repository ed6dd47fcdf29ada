source flow/scan_domains.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report [open $::env(REPORT) w]

proc microns {args} {
    set values {}
    foreach value $args {
        lappend values [format %.3f [expr {$value / $::dbu}]]
    }
    return $values
}

proc box_microns {box} {
    return [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# OUTLINE
puts $report "die [box_microns [$block getDieArea]]"
puts $report "core [box_microns [$block getCoreArea]]"
set site [[lindex [$block getRows] 0] getSite]
puts $report "site [microns [$site getWidth] [$site getHeight]]"

# CELLS
set areas [dict create cell 0 macro 0 tap 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    switch [$master getType] {
        BLOCK { dict set areas macro [expr {[dict get $areas macro] + $area}] }
        CORE_WELLTAP { dict set areas tap [expr {[dict get $areas tap] + $area}] }
        default { dict set areas cell [expr {[dict get $areas cell] + $area}] }
    }
}
puts $report "area_um2 [dict get $areas cell] [dict get $areas macro] [dict get $areas tap]"

# MACROS
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        puts $report "macro [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus] [box_microns [$inst getBBox]]"
    }
}

# PINS
foreach term [$block getBTerms] {
    set kind [expr {[$term getSigType] in {POWER GROUND} ? "supply" : "pin"}]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set center [microns [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            puts $report "$kind [$term getName] [[$box getTechLayer] getName] $center"
        }
    }
}

# CLOCK GATES
proc source_of {net} {
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {__(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
            return [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return none
}

foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        puts $report "gate [$inst getName] [source_of [[$inst findITerm SCE] getNet]]"
    }
}

# SCAN CHAINS
# The next scan data pin on a net, through buffers that repair may have added; or the scan_out port.
proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
                lappend found [list port [$term getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[regexp {__(buf|clkbuf|dlygate)} $name]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

set synchronizers [synchronizer_paths [file dirname $::env(DATABASE)]/sync_instances.txt]
set chained 0
foreach term [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$term getName] -> chain]} {
        continue
    }
    set net [$term getNet]
    set clocks {}
    set length 0
    set in_sync 0
    set end none
    while {$net ne "NULL" && $length <= 100000} {
        set next [next_in_chain $net]
        if {[llength $next] != 1} {
            set end "branches_[llength $next]"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        incr length
        lappend clocks [join [clock_domain $object] :]
        incr in_sync [in_synchronizer $object $synchronizers]
        set net [[$object findITerm Q] getNet]
    }
    incr chained $length
    puts $report "chain $chain $length $end $in_sync [lsort -unique $clocks]"
}

# Spare flops are counted apart: they are tied and never in a chain.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [is_sequential [$inst getMaster]]} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
}
puts $report "scan_flops $scan_flops $chained"
puts $report "spare_flops $spare_flops"
close $report
