set_thread_count 1

# DESIGN AND PARASITICS
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "SPEF $::env(SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# REPORT
set block [ord::get_db_block]
set report [open $::env(REPORT) w]
puts $report "DATABASE $::env(DATABASE)"
puts $report "CORNER $::env(CORNER)"
puts $report "PARASITICS $parasitics"
puts $report "PERIOD [get_property [get_clocks clk_line] period]"

proc master_name {inst} {
    return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    return [regexp {__(clkbuf|buf|bufbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [master_name $inst]]
}

proc is_inverter {inst} {
    return [regexp {__(clkinv|clkinvlp|inv|bufinv)_[0-9]+$} [master_name $inst]]
}

proc is_clock_gate {inst} {
    return [string match *__sdlclkp_* [master_name $inst]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The late arrival of the clock's rising edge, which is a falling edge at the pin behind an odd number of inverters.
proc arrival {pin_name inverted} {
    set pin [get_pins $pin_name]
    if {$inverted} {
        return [get_property $pin arrival_max_fall]
    }
    return [get_property $pin arrival_max_rise]
}

# HEAD-PORT FLOPS
# Each head output is followed back through buffers to the flop that drives it.
set head_clock_pins {}
foreach bterm [$block getBTerms] {
    if {![string match head* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set found ""
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {[is_buffer $driver]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        foreach name {CLK CLK_N} {
            if {[$driver findITerm $name] ne "NULL"} {
                set found "[$driver getName]/$name"
            }
        }
        break
    }
    if {$found eq ""} {
        puts $report "HEADPORT [$bterm getName] none"
    } else {
        puts $report "HEADPORT [$bterm getName] $found"
        dict set head_clock_pins $found 1
    }
}

# PIN ARRIVAL
# Latencies count from the clk_line pin: the arrival at the port, which is the delay of the SDC's driving cell, is
# read from the launch side of the worst clk_line path and taken off.
with_output_to_variable text {
    report_checks -from [get_clocks clk_line] -path_delay max -format full_clock_expanded -digits 4
}
if {![regexp -line {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock clk_line \(rise edge\)} $text -> launch_edge]
    || ![regexp -line {^\s*[-0-9.]+\s+([-0-9.]+) \^ clk_line \(in\)} $text -> port_arrival]} {
    puts $report "PORT clk_line unknown"
    close $report
    exit 1
}
# The worst path can start on a later edge than the first, as in shift.
set port_arrival [expr {$port_arrival - $launch_edge}]
puts $report "PORT clk_line [format %.4f $port_arrival]"

# CLOCK NETWORK
# The walk starts at the clk_line port and passes buffers, inverters and clock gates. A gate with no gate above it
# is a regional gate, and the region of a sink is that of the regional gate above it, or ungated when there is none.

set pending [list [list [[$block findBTerm clk_line] getNet] ungated 0]]
set regional_gates {}
set enable_gates {}
set clock_drivers [list clk_line]
set buffer_count 0
set largest_fanout 0
while {[llength $pending]} {
    lassign [lindex $pending 0] net region inverted
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[is_buffer $inst] || [is_inverter $inst]} {
            incr buffer_count
            lappend pending [list [output_net $inst] $region [expr {$inverted ^ [is_inverter $inst]}]]
            lappend clock_drivers "[$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]"
        } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            set latency [expr {[arrival $pin_name $inverted] - $port_arrival}]
            if {$region eq "ungated"} {
                set gate_region [$inst getName]
                if {[regexp {^u_gate_(est|bar[0-9]+)\.} [$inst getName] -> unit]} {
                    set gate_region [string map {est estimator} $unit]
                }
                puts $report "GATE $gate_region [$inst getName] [format %.4f $latency]"
                dict set regional_gates [$inst getName] $gate_region
                lappend pending [list [[$inst findITerm GCLK] getNet] $gate_region $inverted]
                lappend clock_drivers "[$inst getName]/GCLK"
            } else {
                puts $report "LOCALGATE $region [$inst getName] [format %.4f $latency]"
                if {[info exists ::env(ENABLE_GATES)] && $::env(ENABLE_GATES) ne "" && [string match $::env(ENABLE_GATES) [$inst getName]]} {
                    lappend enable_gates [$inst getName]
                }
                lappend pending [list [[$inst findITerm GCLK] getNet] $region $inverted]
                lappend clock_drivers "[$inst getName]/GCLK"
            }
        } elseif {[regexp {__diode_[0-9]+$} [master_name $inst]]} {
            # Antenna diodes on clock nets are loads without a clock function.
            incr loads -1
        } elseif {[string match *sky130_sram* [master_name $inst]]} {
            set latency [expr {[arrival $pin_name $inverted] - $port_arrival}]
            puts $report "SINK $region sram 0 [format %.4f $latency] $pin_name"
        } elseif {[lsearch -exact {CLK CLK_N} [[$iterm getMTerm] getName]] >= 0} {
            set latency [expr {[arrival $pin_name $inverted] - $port_arrival}]
            set head [dict exists $head_clock_pins $pin_name]
            puts $report "SINK $region flop $head [format %.4f $latency] $pin_name"
        } else {
            puts $report "OTHERLOAD $region $pin_name"
        }
    }
    set largest_fanout [expr {max($largest_fanout, $loads)}]
}
puts $report "TREE buffers $buffer_count largest_fanout $largest_fanout"

# ANNOTATION
# A SPEF must cover every net of the clk_line network; a driver that it leaves out would time as an ideal wire.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    with_output_to_variable text {
        report_parasitic_annotation -report_unannotated
    }
    set unannotated {}
    foreach line [split $text "\n"] {
        dict set unannotated [string trim $line] 1
    }
    set missing 0
    foreach driver $clock_drivers {
        if {[dict exists $unannotated [string map {\\ ""} $driver]]} {
            incr missing
            puts $report "UNANNOTATED $driver"
        }
    }
    regexp {Found ([0-9]+) unannotated drivers} $text -> all_missing
    puts $report "ANNOTATION unannotated_drivers $all_missing clock_network $missing"
}

# GATE ENABLES
# Setup and hold of each regional gate's GATE pin against its own CLK pin, with the path report kept for reading.
set paths [open $::env(REPORT).paths w]
# Local gates named by ENABLE_GATES are reported the same way under their own names.
foreach name $enable_gates {
    lappend regional_gates $name [list local [get_full_name [get_cells $name]]]
}
foreach {name region} $regional_gates {
    set pin [get_pins $name/GATE]
    set key "ENABLE $region"
    if {[lindex $region 0] eq "local"} {
        set key "LOCALENABLE [lindex $region 1]"
    }
    foreach {check delay_type} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $delay_type -to $pin] 0]
        if {$path eq ""} {
            puts $report "$key $check no_path"
            continue
        }
        # The path object is read before report_checks, which frees it.
        set slack [get_property $path slack]
        set start_clock [get_property $path startpoint_clock]
        set start_clock [expr {$start_clock eq "" ? "none" : [get_full_name $start_clock]}]
        set end_pin [get_full_name [get_property $path endpoint_clock_pin]]
        with_output_to_variable text [list report_checks -to $pin -path_delay $delay_type -format full_clock_expanded -digits 3]
        puts $paths $text
        set edges [regexp -all -inline -line {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $text]
        set capture_edge [lindex $edges end-2]
        set capture_clock [lindex $edges end-1]
        set exception [expr {[regexp -nocase {max_delay|min_delay|multicycle|false path|path delay} $text] ? "yes" : "no"}]
        puts $report "$key $check [format %.4f $slack] start_clock $start_clock capture_clock $capture_clock capture_edge $capture_edge clock_pin $end_pin exception $exception"
    }
}
close $paths

puts $report "END"
close $report
