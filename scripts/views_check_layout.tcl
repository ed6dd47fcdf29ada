set failures 0
proc fail {message} {
    puts "FAIL views: $message"
    incr ::failures
}

proc finish {} {
    if {$::failures} {
        puts "views layout check: $::failures failed"
        exit 1
    }
    puts "views layout check: passed"
    exit 0
}

# LEF
set views $::env(VIEWS)
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF) $views/corvus_rce.lef] {
    if {![file isfile $lef]} {
        fail "$lef is missing"
        finish
    }
    if {[catch {read_lef $lef} message]} {
        fail "$lef does not read: $message"
        finish
    }
}
set master [[ord::get_db] findMaster corvus_rce]
if {$master eq "NULL"} {
    fail "$views/corvus_rce.lef defines no macro corvus_rce"
    finish
}
set width [expr {double([$master getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set height [expr {double([$master getHeight]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
puts "LEF macro corvus_rce [$master getType] [format %.3f $width] x [format %.3f $height] um, [llength [$master getMTerms]] pins"
if {[$master getType] ne "BLOCK"} {
    fail "corvus_rce is of class [$master getType], not BLOCK"
}

# PIN SIDES
# Every signal pin touches one edge of the block; supply pins are met5 shapes.
set lef_pins {}
set sides {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    dict set lef_pins $name [$mterm getSigType]
    set layers {}
    set side ""
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            if {[$box xMin] == 0} {
                set side west
            } elseif {[$box xMax] == [$master getWidth]} {
                set side east
            } elseif {[$box yMin] == 0} {
                set side south
            } elseif {[$box yMax] == [$master getHeight]} {
                set side north
            }
        }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
        if {$layers ne "met5"} {
            fail "supply pin $name on $layers, not met5 alone"
        }
        continue
    }
    if {$side eq ""} {
        fail "pin $name touches no edge of the block"
        continue
    }
    if {[llength $layers] != 1 || $layers ni {met2 met3}} {
        fail "pin $name on $layers"
    }
    set prefix $name
    if {![string match clk_* $name]} {
        regexp {^[^_]+} $name prefix
    }
    dict lappend sides "$side $prefix" $name
}
if {!$::env(SUPPLY)} {
    dict for {key names} $sides {
        puts "SIDE $key [llength $names]"
    }
}
foreach supply {VPWR VGND} {
    if {![dict exists $lef_pins $supply]} {
        fail "no supply pin $supply"
    }
}

# OBSTRUCTIONS
set obstructed {}
foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
puts "OBS $obstructed"
foreach layer {met1 met2 met3 met4} {
    if {$layer ni $obstructed} {
        fail "no obstruction on $layer"
    }
}
if {"met5" in $obstructed} {
    fail "met5 is obstructed, which closes it to the chip's routes"
}

# NETLIST
set netlist $::env(NETLIST)
if {![file isfile $netlist]} {
    fail "$netlist is missing"
    finish
}
if {[catch {read_verilog $netlist} message] || [catch {link_design corvus_rce} message]} {
    fail "$netlist does not read or link: $message"
    finish
}
set block [ord::get_db_block]
set srams 0
set unconnected 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        incr srams
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
puts "NETLIST $netlist [llength [$block getInsts]] instances, $srams SRAMs, [llength [$block getBTerms]] ports, $unconnected supply pins unconnected"
if {$srams != 8} {
    fail "$netlist holds $srams SRAMs, not 8"
}
if {$::env(SUPPLY) && $unconnected} {
    fail "$netlist leaves $unconnected supply pins unconnected"
}

# PORTS AGAINST THE LEF
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] 1
}
dict for {name type} $lef_pins {
    if {![dict exists $ports $name] && ($::env(SUPPLY) || $type ni {POWER GROUND})} {
        fail "LEF pin $name is no port of $netlist"
    }
}
dict for {name value} $ports {
    if {![dict exists $lef_pins $name]} {
        fail "port $name of $netlist has no LEF pin"
    }
}

finish
