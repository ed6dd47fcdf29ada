set_thread_count 1

read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $::env(BUILD)/6_final.odb
read_spef $::env(SPEF)

set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# SDC
# OpenSTA writes the mode's constraints with each port budget's reference register resolved, so the file needs
# none of the helpers that the block's own SDC sources. The SRAM derate names the library as a pattern again,
# because the chip may read the SRAM's Liberty under another library name.
set sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $sdc.new
set handle [open $sdc.new]
set text [read $handle]
close $handle
regsub -all {get_lib_cells \{[^/\}]+/sky130_sram_} $text "get_lib_cells \{*/sky130_sram_" text
set handle [open $sdc.new w]
puts -nonewline $handle $text
close $handle

# PORT BUDGETS
# One row per group of ports with the same budget, read back from the written constraints.
set budgets {}
foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
    if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} $line -> direction delay clock side port]} {
        dict set budgets $port direction $direction
        dict set budgets $port clock $clock
        dict set budgets $port $side $delay
    } elseif {[regexp {^set_max_delay -ignore_clock_latency\s+-from (.*\[get_ports .*) ([0-9.]+)$} $line -> from delay]} {
        foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
            dict set budgets $port direction input
            dict set budgets $port clock asynchronous
            dict set budgets $port max $delay
            dict set budgets $port min ""
        }
    }
}

set groups {}
dict for {port values} $budgets {
    set base $port
    set index ""
    regexp {^(.+)\[([0-9]+)\]$} $port -> base index
    set key [list $base [dict get $values direction] [dict get $values clock] [dict get $values max] [dict get $values min]]
    dict lappend groups $key $index
}

# A bus prints as its runs of consecutive bits, highest first.
proc bit_runs {base indices} {
    if {[lindex $indices 0] eq ""} {
        return $base
    }
    set runs {}
    set indices [lsort -integer -decreasing $indices]
    set high [lindex $indices 0]
    set low $high
    foreach index [concat [lrange $indices 1 end] none] {
        if {$index ne "none" && $index == $low - 1} {
            set low $index
            continue
        }
        lappend runs [expr {$high == $low ? "$base\[$high\]" : "$base\[$high:$low\]"}]
        set high $index
        set low $index
    }
    return [join $runs " "]
}

set table [open $::env(BUDGET) w]
set arrivals {}
puts $table "mode,ports,direction,clock,max_ns,min_ns,clock_mean_arrival_ns"
dict for {key indices} $groups {
    lassign $key base direction clock max min
    set arrival ""
    if {$clock ne "asynchronous"} {
        if {![dict exists $arrivals $clock]} {
            dict set arrivals $clock [format %.3f [mean_clock_arrival $clock]]
        }
        set arrival [dict get $arrivals $clock]
    }
    puts $table [join [list $mode [bit_runs $base $indices] $direction $clock $max $min $arrival] ,]
}
close $table

file rename -force $sdc.new $sdc
