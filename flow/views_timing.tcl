set_thread_count 1

read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(BUILD)/6_final.odb

# The SDC's port budgets count from the mean clock arrival at the port registers, so the parasitics come first.
read_spef $::env(SPEF)
set ::clock_tree_built 1

# CONSTRAINTS
# The chip drives the pins with its own cells, so the model reads a copy of the SDC without the driving cells.
# OpenSTA has no command to remove them after read_sdc.
set liberty $::env(LIBERTY)
set handle [open constraints/func.sdc]
set text [read $handle]
close $handle
regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text
set handle [open $liberty.sdc w]
puts -nonewline $handle $text
close $handle
read_sdc $liberty.sdc
file delete $liberty.sdc
set_propagated_clock [all_clocks]

# An input pin without a driver has no slew.
foreach port [all_inputs] {
    if {[get_property $port slew_max_rise] != 0 || [get_property $port slew_max_fall] != 0} {
        error "input [get_full_name $port] still has a driving cell"
    }
}

# DERATES
# The chip applies its own derates to the model's arcs, so the block's 5% is taken off. The SRAM keeps its 10%,
# which stands in for the process corners that its typical-only view lacks.
unset_timing_derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# SRAM SHARE
# A port path that starts or ends at an SRAM would rest on its typical view, so the comment says whether any does.
set srams [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *]
set sram_paths [concat \
    [find_timing_paths -from [all_inputs -no_clocks] -to $srams -path_delay min_max -unconstrained] \
    [find_timing_paths -from $srams -to [all_outputs] -path_delay min_max -unconstrained]]
puts "SRAMs [llength $srams], port paths to or from an SRAM [llength $sram_paths]"

# MODEL
write_timing_model -library_name corvus_rce_$::env(CORNER) -cell_name corvus_rce $liberty.new

set sram_lib [file tail $::env(SRAM_LIB)]
if {[llength $sram_paths]} {
    set sram_share "Port arcs start or end at an SRAM and rest on its typical view."
} else {
    set sram_share "No port arc starts or ends at an SRAM. The SRAM clock pins load the clock tree with their\
        typical capacitance."
}
set note "Estimate at $::env(CORNER), functional mode, from the final layout and $::env(SPEF).\
    The SRAMs have only a typical Liberty ($sram_lib), read here with a 10% derate. $sram_share\
    The block's 5% derate and its input driving cells are not in the arcs, which count from an ideal edge at\
    each input pin."
set handle [open $liberty.new]
set text [read $handle]
close $handle
if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
    error "write_timing_model wrote no comment attribute to replace"
}
set handle [open $liberty.new w]
puts -nonewline $handle $text
close $handle
file rename -force $liberty.new $liberty
