set_thread_count 4
set build $::env(BUILD)
set reports $build/reports
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set spef $build/last_round_$corner.spef

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(CHECK_INPUT)

# EXTRACTION
# As sign-off extracts: the kit's OpenRCX rules of the corner and the kit's resistance for each cut. Extraction runs
# in a session of its own (CHECK_MODE=extract), and each mode reads its SPEF: timed in the extracting session, the
# same layout read 1.4 ns worse hold at tt.
if {$mode eq "extract"} {
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $spef
    exit
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

set report [open $reports/last_round_${corner}_$mode.txt w]
set failures 0
proc verdict {ok line} {
    set text "[expr {$ok ? "PASS" : "FAIL"}] $::corner $::mode $line"
    puts $::report $text
    puts $text
    if {!$ok} {
        incr ::failures
    }
}

# SLACK
foreach {side name} {max setup min hold} {
    set slack [sta::worst_slack -$side]
    verdict [expr {$slack >= 0}] [format "worst %s slack %.3f ns" $name $slack]
    if {$slack < 0} {
        puts $report [sta::redirect_string_begin][report_checks -path_delay $side -digits 3][sta::redirect_string_end]
    }
}

# SLEW, CAPACITANCE AND FANOUT
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violators [string trim [sta::redirect_string_end]]
verdict [expr {$violators eq ""}] "slew, capacitance and fanout: [expr {$violators eq "" ? "no violation" : [lindex [split $violators \n] 0]}]"
if {$violators ne ""} {
    puts $report $violators
}

# CLOCK PINS
# Sign-off holds every clock pin to 150 ps of slew at the typical corner.
set clock_pins [all_registers -clock_pins]
set worst 0.0
set worst_pin ""
foreach pin $clock_pins {
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && $value > $worst} {
            set worst $value
            set worst_pin [get_full_name $pin]
        }
    }
}
if {$corner eq "tt_025C_1v80"} {
    verdict [expr {$worst <= 0.150}] [format "clock pin slew %.3f ns at %s (limit 0.150 ns), %d pins" $worst $worst_pin [llength $clock_pins]]
}

# PORT REGISTERS
# The registers on each interface's ports, found through buffers, stay within 2% of the period or 300 ps, the
# larger, of their mean arrival.
proc is_buffer {inst} {
    return [regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}
proc register_clock {inst} {
    return [$inst findITerm CLK]
}
proc port_registers {term} {
    set found {}
    if {[$term getIoType] eq "OUTPUT"} {
        set driver [[$term getNet] getFirstOutput]
        while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$driver ne "NULL" && [register_clock [$driver getInst]] ne "NULL"} {
            lappend found [register_clock [$driver getInst]]
        }
        return $found
    }
    set nets [list [$term getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend nets [$pin getNet]
                    }
                }
            } elseif {[register_clock $inst] ne "NULL" && [register_clock $inst] ne $iterm} {
                lappend found [register_clock $inst]
            }
        }
    }
    return $found
}
set by_interface [dict create]
foreach term [[ord::get_db_block] getBTerms] {
    if {![regexp {^(head|img|mark|ring)} [$term getName]] || [$term getNet] eq "NULL"} {
        continue
    }
    set interface [expr {[string match head* [$term getName]] ? "head" : [lindex [split [$term getName] _] 0]}]
    foreach clock_pin [port_registers $term] {
        dict set by_interface $interface [$clock_pin getInst] $clock_pin
    }
}
set period_of [dict create head clk_line img clk_img mark clk_cam ring clk_ring]
dict for {interface pins} $by_interface {
    set arrivals {}
    dict for {inst iterm} $pins {
        lappend arrivals [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set deviation [tcl::mathfunc::max {*}[lmap value $arrivals {expr {abs($value - $mean)}}]]
    set window [expr {max(0.02 * [get_property [get_clocks [dict get $period_of $interface]] period], 0.3)}]
    verdict [expr {$deviation <= $window}] [format "%s port registers: %d within %.3f ns of their mean %.3f ns (window %.3f ns)" \
        $interface [llength $arrivals] $deviation $mean $window]
}

close $report
if {$failures} {
    error "$failures checks failed at $corner in $mode"
}
