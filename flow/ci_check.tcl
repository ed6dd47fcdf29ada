source flow/setup.tcl

read_db $build/3_stitch.odb
read_sdc $::env(SDC)
source flow/layer_rc.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set failures 0
proc verdict {name problems} {
    if {[llength $problems]} {
        puts "FAIL $name: [llength $problems]"
        foreach problem [lrange $problems 0 19] {
            puts "    $problem"
        }
        incr ::failures
    } else {
        puts "CHECK $name: passed"
    }
}

# CONSTRAINTS
# Findings of check_setup that the constraints answer are dropped: an input or endpoint that a set_max_delay bounds
# (the asynchronous inputs) and the clock pin of a register that is tied off (SRAM port 1).
proc bounded {option object} {
    foreach end [find_timing_paths -path_delay max $option $object -group_path_count 10] {
        if {[$end is_path_delay]} {
            return 1
        }
    }
    return 0
}

with_output_to_variable check_setup_text { check_setup -verbose }
set problems {}
set kind none
foreach line [split $check_setup_text \n] {
    set item [string trim $line]
    if {$item eq ""} {
        continue
    }
    if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $item -> kind]} {
        continue
    }
    if {[string match "*missing set_input_delay*" $kind] && [bounded -from [get_ports $item]]} {
        continue
    }
    if {[string match "*unconstrained endpoint*" $kind] && [bounded -to [get_pins $item]]} {
        continue
    }
    if {[string match "*unclocked*" $kind] && [sta::pin_sim_logic_value [get_pins $item]] in {0 1}} {
        continue
    }
    lappend problems "$kind: $item"
}
verdict "check_setup ($::env(SDC))" $problems

# MACROS
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set problems {}
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    # The SRAM's LEF allows mirroring (SYMMETRY X Y); the floorplan mirrors the west column about Y.
    if {[$inst getOrient] ni {R0 MY}} {
        lappend problems "$name is [$inst getOrient]"
    }
    if {$x % $grid || $y % $grid} {
        lappend problems "$name at $x $y is off the manufacturing grid"
    }
    if {($x - [$core xMin]) % [$site getWidth] || ($y - [$core yMin]) % [$site getHeight]} {
        lappend problems "$name at $x $y is off the site grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    foreach other $boxes {
        lassign $other other_name left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            lappend problems "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 8} {
    lappend problems "[llength $boxes] macros placed, 8 expected"
}
verdict "macro placement" $problems

# SUPPLIES
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getName] ne [expr {[[$iterm getMTerm] getSigType] eq "POWER" ? "VPWR" : "VGND"}]} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
# Cells are not on rows yet after global placement, so only the grid itself is checked.
foreach net {VPWR VGND} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend problems "$net: $message"
    }
}
verdict "supply connections" $problems

if {$failures} {
    puts "ci-check: $failures checks failed"
    exit 1
}
