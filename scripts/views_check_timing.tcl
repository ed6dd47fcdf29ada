set failures 0
proc fail {message} {
    puts "FAIL views: $message"
    incr ::failures
}

proc finish {} {
    if {$::failures} {
        puts "views timing check $::env(CORNER) [file tail $::env(SDC)]: $::failures failed"
        exit 1
    }
    puts "views timing check $::env(CORNER) [file tail $::env(SDC)]: passed"
    exit 0
}

proc read_view {command file} {
    if {![file isfile $file]} {
        fail "$file is missing"
        finish
    }
    if {[catch {{*}$command $file} message]} {
        fail "$file does not read: $message"
        finish
    }
}

# NETLIST
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_view read_verilog $::env(NETLIST)
if {[catch {link_design corvus_rce} message]} {
    fail "$::env(NETLIST) does not link: $message"
    finish
}
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]

# LIBERTY
# The model is read after the netlist is linked, so that its cell does not stand in for the netlist's top.
if {$::env(LIBERTY) ne ""} {
    read_view read_liberty $::env(LIBERTY)
    set cells [get_lib_cells -quiet corvus_rce_$::env(CORNER)/corvus_rce]
    if {![llength $cells]} {
        fail "$::env(LIBERTY) has no cell corvus_rce in library corvus_rce_$::env(CORNER)"
        finish
    }
    set pins {}
    foreach pin [get_lib_pins -quiet corvus_rce_$::env(CORNER)/corvus_rce/*] {
        lappend pins [get_property $pin name]
    }
    # A bus is listed with its bits, and only the bits are ports.
    set pins [lsort [lmap name $pins {
        if {$name in {VPWR VGND} || [lsearch -glob $pins "$name\\\[*"] >= 0} continue
        set name
    }]]
    puts "LIBERTY $::env(LIBERTY) [llength $pins] signal pins, netlist [llength $ports] ports"
    foreach name $ports {
        if {$name ni $pins} {
            fail "port $name has no pin in $::env(LIBERTY)"
        }
    }
    foreach name $pins {
        if {$name ni $ports} {
            fail "Liberty pin $name is no port of $::env(NETLIST)"
        }
    }
}

# PARASITICS
# Every driver with a load must find its net in the SPEF. Outputs left open (dummy clock loads, spare tie cells,
# the SRAMs' unused port) have no net to annotate. SPEF names that the netlist lacks are warnings in the log,
# which the make target reads.
read_view read_spef $::env(SPEF)
with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unannotated]} {
    fail "no annotation count for $::env(SPEF)"
}
set missing {}
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend missing $name
    }
}
puts "SPEF $::env(SPEF): $unannotated drivers unannotated, [llength $missing] of them with a load"
if {[llength $missing]} {
    fail "[llength $missing] loaded drivers have no parasitics in $::env(SPEF), first [lindex $missing 0]"
}

# CONSTRAINTS
if {$::env(SDC) ne ""} {
    read_view read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

finish
